module pb_async_fifo #(
  parameter int WIDTH       = 34,
  parameter int DEPTH       = 16,
  parameter int SYNC_STAGES = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_valid,
  output logic             wr_ready,
  output logic             wr_spare,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_open
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [0:DEPTH-1];

  logic [AW:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [AW:0] rd_gray_at_wr, wr_gray_at_rd;
  logic        wr_up, rd_up, rd_up_at_wr, wr_up_at_rd;
  logic        wr_open, full, almost_full, empty, push, pop;
  logic [AW:0] wr_bin_next, rd_bin_next, wr_gray_next, full_gray;

  // write side
  pb_sync #(.WIDTH(AW + 1), .STAGES(SYNC_STAGES)) sync_rd_gray (
    .clk(wr_clk), .rst_n(wr_rst_n), .clear(wr_clear), .d(rd_gray), .q(rd_gray_at_wr)
  );
  pb_sync #(.WIDTH(1), .STAGES(SYNC_STAGES)) sync_rd_up (
    .clk(wr_clk), .rst_n(wr_rst_n), .clear(wr_clear), .d(rd_up), .q(rd_up_at_wr)
  );

  assign wr_bin_next  = wr_bin + 1'b1;
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  assign full_gray    = {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]};
  assign wr_open      = wr_up & rd_up_at_wr;
  assign full         = wr_gray == full_gray;
  assign almost_full  = wr_gray_next == full_gray;
  assign wr_ready     = wr_open & ~full;
  assign wr_spare     = wr_ready & ~almost_full;
  assign push         = wr_valid & wr_ready;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_up   <= 1'b0;
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_up   <= 1'b0;
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_up <= 1'b1;
      if (push) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_gray_next;
      end
    end

  always_ff @(posedge wr_clk)
    if (push)
      mem[wr_bin[AW-1:0]] <= wr_data;

  // read side
  pb_sync #(.WIDTH(AW + 1), .STAGES(SYNC_STAGES)) sync_wr_gray (
    .clk(rd_clk), .rst_n(rd_rst_n), .clear(rd_clear), .d(wr_gray), .q(wr_gray_at_rd)
  );
  pb_sync #(.WIDTH(1), .STAGES(SYNC_STAGES)) sync_wr_up (
    .clk(rd_clk), .rst_n(rd_rst_n), .clear(rd_clear), .d(wr_up), .q(wr_up_at_rd)
  );

  assign rd_open     = rd_up & wr_up_at_rd;
  assign empty       = rd_gray == wr_gray_at_rd;
  assign rd_valid    = rd_open & ~empty;
  assign pop         = rd_valid & rd_ready;
  assign rd_data     = mem[rd_bin[AW-1:0]];
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_up   <= 1'b0;
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_up   <= 1'b0;
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_up <= 1'b1;
      if (pop) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end

endmodule
