module pb_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [0:STAGES-1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++)
        stage[s] <= RESET_VALUE;
    end else if (clear) begin
      for (int s = 0; s < STAGES; s++)
        stage[s] <= RESET_VALUE;
    end else begin
      stage[0] <= d;
      for (int s = 1; s < STAGES; s++)
        stage[s] <= stage[s-1];
    end

  assign q = stage[STAGES-1];

endmodule
