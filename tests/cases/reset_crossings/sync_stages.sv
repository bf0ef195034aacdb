// flag_one reaches clk_b through a single stage whose output feeds logic; flag_three through three stages with a
// synchronous clear.
module sync_stages (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic clk_b,
  input  logic rst_b_n,
  input  logic d,
  input  logic enable,
  input  logic clear,
  output logic used,
  output logic seen
);

  logic       flag_one, flag_three, single, clear_b;
  logic [2:0] chain;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) begin
      flag_one   <= 1'b0;
      flag_three <= 1'b0;
    end else begin
      flag_one   <= d;
      flag_three <= !d;
    end

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) begin
      single  <= 1'b0;
      used    <= 1'b0;
      clear_b <= 1'b0;
    end else begin
      single  <= flag_one;
      used    <= single & enable;
      clear_b <= clear;
    end

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n)
      chain <= '0;
    else if (clear_b)
      chain <= '0;
    else
      chain <= {chain[1:0], flag_three};

  assign seen = chain[2];

endmodule
