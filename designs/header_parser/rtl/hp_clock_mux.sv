module hp_clock_mux (
  input  logic parser_clk,
  input  logic bypass_clk,
  input  logic clk_sel,
  output logic clk_out
);

  logic parser_sel;

  assign parser_sel = ~clk_sel;

  // kit cell instead of an inferred mux, so the clock path stays one cell that the sdc can name
  AO22x2_ASAP7_75t_R mux_cell (
    .A1(clk_sel),
    .A2(bypass_clk),
    .B1(parser_sel),
    .B2(parser_clk),
    .Y (clk_out)
  );

endmodule
