module tiny_tb;
  logic clk = 0;
  logic q;
  int   port_ps, core_ps, cycles;

  tiny dut (.clk(clk), .q(q));

  initial begin
    if (!$value$plusargs("port_ps=%d", port_ps))
      port_ps = 500;
    if (!$value$plusargs("core_ps=%d", core_ps))
      core_ps = 500;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4;
    $display("PERIODS port %0d core %0d", port_ps, core_ps);
    repeat (cycles) begin
      #(port_ps / 2000.0) clk = 1'b1;
      #(port_ps / 2000.0) clk = 1'b0;
    end
    #1;
    $display("BENCH PASS");
    $finish;
  end
endmodule
