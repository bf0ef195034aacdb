// The read end of this FIFO is cleared by either reset, so a reset of domain a clears it in mid clk_b cycle while
// the output register behind it keeps running.
module link_reset_fifo (
  input  logic       clk_a,
  input  logic       rst_a_n,
  input  logic       clk_b,
  input  logic       rst_b_n,
  input  logic       push,
  input  logic [7:0] push_data,
  output logic       push_ready,
  output logic       out_valid,
  output logic [7:0] out_data
);

  logic [7:0] mem [0:3];
  logic [2:0] wr_bin, wr_gray, wr_bin_next, rd_bin, rd_gray, rd_bin_next;
  logic [2:0] wr_gray_meta, wr_gray_at_b, rd_gray_meta, rd_gray_at_a;
  logic [1:0] a_stages, b_stages, link_stages;
  logic       link_arst_n, a_reset_n, b_reset_n, link_reset_n;
  logic       full, empty;

  // reset synchronizers
  assign link_arst_n = rst_a_n & rst_b_n;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n)
      a_stages <= '0;
    else
      a_stages <= {a_stages[0], 1'b1};

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n)
      b_stages <= '0;
    else
      b_stages <= {b_stages[0], 1'b1};

  always_ff @(posedge clk_b or negedge link_arst_n)
    if (!link_arst_n)
      link_stages <= '0;
    else
      link_stages <= {link_stages[0], 1'b1};

  assign a_reset_n    = a_stages[1];
  assign b_reset_n    = b_stages[1];
  assign link_reset_n = link_stages[1];

  // write end
  assign wr_bin_next = wr_bin + 3'd1;
  assign full        = wr_gray == {~rd_gray_at_a[2:1], rd_gray_at_a[0]};
  assign push_ready  = !full;

  always_ff @(posedge clk_a or negedge a_reset_n)
    if (!a_reset_n) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_at_a <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_at_a <= rd_gray_meta;
      if (push && !full) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end

  always_ff @(posedge clk_a)
    if (push && !full)
      mem[wr_bin[1:0]] <= push_data;

  // read end
  assign rd_bin_next = rd_bin + 3'd1;
  assign empty       = rd_gray == wr_gray_at_b;

  always_ff @(posedge clk_b or negedge link_reset_n)
    if (!link_reset_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      wr_gray_meta <= '0;
      wr_gray_at_b <= '0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_at_b <= wr_gray_meta;
      if (!empty) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end

  // output register, cleared by its own domain only
  always_ff @(posedge clk_b or negedge b_reset_n)
    if (!b_reset_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= !empty;
      if (!empty)
        out_data <= mem[rd_bin[1:0]];
    end

endmodule
