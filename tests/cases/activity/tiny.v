module tiny (clk, q);
  input clk;
  output q;
  wire clk_n;

  INVx1_ASAP7_75t_R clock_inverter (.A(clk), .Y(clk_n));
  DFFHQNx1_ASAP7_75t_R toggle (.CLK(clk_n), .D(q), .QN(q));
endmodule
