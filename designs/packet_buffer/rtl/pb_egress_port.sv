module pb_egress_port #(
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  abort,

  input  logic                  fifo_valid,
  output logic                  fifo_ready,
  input  logic [DATA_WIDTH+2:0] fifo_word,
  input  logic                  fifo_open,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [DATA_WIDTH-1:0] out_data,
  output logic                  out_sop,
  output logic                  out_eop,
  output logic                  out_err
);

  logic load, open_packet, close_packet;

  assign load       = ~out_valid | out_ready;
  assign fifo_ready = load & ~close_packet & ~abort;

  // a packet left open when the core goes into reset is closed with an error word, and the FIFO is not read
  // while the core's reset is seen
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_data     <= '0;
      out_sop      <= 1'b0;
      out_eop      <= 1'b0;
      out_err      <= 1'b0;
      open_packet  <= 1'b0;
      close_packet <= 1'b0;
    end else begin
      if ((abort || !fifo_open) && open_packet)
        close_packet <= 1'b1;
      if (load) begin
        if (close_packet) begin
          out_valid    <= 1'b1;
          out_data     <= '0;
          out_sop      <= 1'b0;
          out_eop      <= 1'b1;
          out_err      <= 1'b1;
          open_packet  <= 1'b0;
          close_packet <= 1'b0;
        end else if (fifo_valid && !abort) begin
          out_valid   <= 1'b1;
          {out_err, out_eop, out_sop, out_data} <= fifo_word;
          open_packet <= ~fifo_word[DATA_WIDTH+1];
        end else begin
          out_valid <= 1'b0;
        end
      end
    end

endmodule
