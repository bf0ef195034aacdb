module pb_rr_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  localparam int IW = N > 1 ? $clog2(N) : 1;

  logic [IW-1:0] first, index, winner;
  logic          found;

  always_comb begin
    grant  = '0;
    found  = 1'b0;
    winner = first;
    for (int i = 0; i < N; i++) begin
      index = IW'((32'(first) + i) % N);
      if (!found && request[index]) begin
        grant[index] = 1'b1;
        winner       = index;
        found        = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      first <= '0;
    else if (advance && found)
      first <= IW'((32'(winner) + 1) % N);

endmodule
