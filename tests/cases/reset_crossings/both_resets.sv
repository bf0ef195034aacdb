// held and guarded are cleared only while both resets are asserted, so neither reset alone clears them.
module both_resets (
  input  logic       clk_a,
  input  logic       rst_a_n,
  input  logic       clk_b,
  input  logic       rst_b_n,
  input  logic [1:0] d,
  output logic       held,
  output logic       sink_b,
  output logic       guarded
);

  logic both_arst_n, flag_a;

  assign both_arst_n = rst_a_n | rst_b_n;

  always_ff @(posedge clk_a or negedge both_arst_n)
    if (!both_arst_n)
      held <= 1'b0;
    else
      held <= d[0];

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n)
      sink_b <= 1'b0;
    else
      sink_b <= held ^ d[1];

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n)
      flag_a <= 1'b0;
    else
      flag_a <= d[1];

  always_ff @(posedge clk_b or negedge both_arst_n)
    if (!both_arst_n)
      guarded <= 1'b0;
    else
      guarded <= flag_a & d[0];

endmodule
