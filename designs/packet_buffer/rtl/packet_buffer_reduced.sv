module packet_buffer_reduced #(
  parameter int NUM_PORTS  = 2,
  parameter int DATA_WIDTH = 32
) (
  input  logic                            port_clk,
  input  logic                            port_rst_n,
  input  logic                            core_clk,
  input  logic                            bypass_clk,
  input  logic                            clk_sel,
  input  logic                            core_rst_n,

  input  logic [NUM_PORTS-1:0]            in_valid,
  output logic [NUM_PORTS-1:0]            in_ready,
  input  logic [NUM_PORTS*DATA_WIDTH-1:0] in_data,
  input  logic [NUM_PORTS-1:0]            in_sop,
  input  logic [NUM_PORTS-1:0]            in_eop,

  output logic [NUM_PORTS-1:0]            out_valid,
  input  logic [NUM_PORTS-1:0]            out_ready,
  output logic [NUM_PORTS*DATA_WIDTH-1:0] out_data,
  output logic [NUM_PORTS-1:0]            out_sop,
  output logic [NUM_PORTS-1:0]            out_eop,
  output logic [NUM_PORTS-1:0]            out_err
);

  // one packet-memory bank and one descriptor memory
  packet_buffer #(
    .NUM_PORTS    (NUM_PORTS),
    .DATA_WIDTH   (DATA_WIDTH),
    .NUM_BANKS    (1),
    .NUM_DESC_MEMS(1),
    .FIFO_DEPTH   (4)
  ) core (
    .port_clk  (port_clk),
    .port_rst_n(port_rst_n),
    .core_clk  (core_clk),
    .bypass_clk(bypass_clk),
    .clk_sel   (clk_sel),
    .core_rst_n(core_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_sop   (out_sop),
    .out_eop   (out_eop),
    .out_err   (out_err)
  );

endmodule
