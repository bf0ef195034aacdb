module latch (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic clk_b,
  input  logic rst_b_n,
  input  logic d,
  output logic q
);

  always_latch
    if (clk_a)
      q = d;

endmodule
