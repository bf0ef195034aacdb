// Each end of this FIFO is cleared by its own domain's reset, and on its own clock when the other domain's reset
// is seen through two stages.
module own_clock_fifo (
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
  logic [1:0] a_stages, b_stages, a_up_at_b, b_up_at_a;
  logic       a_reset_n, b_reset_n, clear_a, clear_b;
  logic       full, empty;

  // reset synchronizers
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

  assign a_reset_n = a_stages[1];
  assign b_reset_n = b_stages[1];

  // notice of the other domain's reset
  always_ff @(posedge clk_a or negedge a_reset_n)
    if (!a_reset_n)
      b_up_at_a <= '0;
    else
      b_up_at_a <= {b_up_at_a[0], b_reset_n};

  always_ff @(posedge clk_b or negedge b_reset_n)
    if (!b_reset_n)
      a_up_at_b <= '0;
    else
      a_up_at_b <= {a_up_at_b[0], a_reset_n};

  assign clear_a = !b_up_at_a[1];
  assign clear_b = !a_up_at_b[1];

  // write end
  assign wr_bin_next = wr_bin + 3'd1;
  assign full        = wr_gray == {~rd_gray_at_a[2:1], rd_gray_at_a[0]};
  assign push_ready  = !full && !clear_a;

  always_ff @(posedge clk_a or negedge a_reset_n)
    if (!a_reset_n) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_at_a <= '0;
    end else if (clear_a) begin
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

  always_ff @(posedge clk_b or negedge b_reset_n)
    if (!b_reset_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      wr_gray_meta <= '0;
      wr_gray_at_b <= '0;
    end else if (clear_b) begin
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

  always_ff @(posedge clk_b or negedge b_reset_n)
    if (!b_reset_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= !empty && !clear_b;
      if (!empty && !clear_b)
        out_data <= mem[rd_bin[1:0]];
    end

endmodule
