module pb_reader #(
  parameter int DATA_WIDTH = 32,
  parameter int NUM_BANKS  = 8,
  parameter int PAGE_WORDS = 32,
  parameter int NUM_PAGES  = 64,
  parameter int ROW_BITS   = 8,
  parameter int BANK_BITS  = NUM_BANKS > 1 ? $clog2(NUM_BANKS) : 1,
  parameter int PAGE_BITS  = $clog2(NUM_PAGES),
  parameter int WORD_BITS  = $clog2(PAGE_WORDS),
  parameter int DESC_BITS  = 1 + WORD_BITS + PAGE_BITS
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            abort,

  output logic                            desc_request,
  input  logic                            desc_valid,
  input  logic [DESC_BITS-1:0]            desc,

  input  logic                            slot_active,
  input  logic [BANK_BITS-1:0]            slot_bank,
  output logic                            bank_read,
  output logic [ROW_BITS-1:0]             bank_row,
  input  logic [NUM_BANKS*DATA_WIDTH-1:0] bank_rd_data,

  output logic                            free_valid,
  output logic [PAGE_BITS-1:0]            free_page,

  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [DATA_WIDTH+2:0]           out_word
);

  localparam int BANK_SHIFT = $clog2(NUM_BANKS);
  localparam int ROWS_PER_PAGE = PAGE_WORDS / NUM_BANKS;

  logic                  busy;
  logic [PAGE_BITS-1:0]  page;
  logic [WORD_BITS-1:0]  last, head;
  logic                  error;
  logic [NUM_BANKS-1:0]  slot_full;
  logic [DATA_WIDTH-1:0] slot_data [0:NUM_BANKS-1];
  logic                  pending;
  logic [BANK_BITS-1:0]  pending_bank;

  logic [BANK_BITS-1:0]  head_slot, offset;
  logic [WORD_BITS:0]    word;
  logic                  last_word, send;

  assign desc_request = ~abort & ~busy;

  // read issue at this port's slot
  assign head_slot = BANK_BITS'(head % NUM_BANKS);
  assign offset    = BANK_BITS'((32'(slot_bank) - 32'(head_slot)) % NUM_BANKS);
  assign word      = {1'b0, head} + offset;
  assign bank_read = ~abort & busy & slot_active & (word <= {1'b0, last}) & ~slot_full[slot_bank];
  assign bank_row  = ROW_BITS'(page * ROWS_PER_PAGE + (word >> BANK_SHIFT));

  // words leave in order
  assign last_word = head == last;
  assign out_valid = ~abort & busy & slot_full[head_slot];
  assign out_word  = {error & last_word, last_word, head == '0, slot_data[head_slot]};
  assign send      = out_valid & out_ready;

  assign free_valid = send & last_word | abort & (busy | desc_valid);
  assign free_page  = busy ? page : desc[PAGE_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy         <= 1'b0;
      page         <= '0;
      last         <= '0;
      head         <= '0;
      error        <= 1'b0;
      slot_full    <= '0;
      pending      <= 1'b0;
      pending_bank <= '0;
    end else if (abort) begin
      busy      <= 1'b0;
      slot_full <= '0;
      pending   <= 1'b0;
    end else begin
      pending      <= bank_read;
      pending_bank <= slot_bank;
      if (pending)
        slot_full[pending_bank] <= 1'b1;
      if (send) begin
        slot_full[head_slot] <= 1'b0;
        head                 <= head + 1'b1;
        if (last_word)
          busy <= 1'b0;
      end
      if (desc_valid && !busy) begin
        busy  <= 1'b1;
        {error, last, page} <= desc;
        head  <= '0;
      end
    end

  always_ff @(posedge clk)
    if (pending)
      slot_data[pending_bank] <= bank_rd_data[pending_bank*DATA_WIDTH +: DATA_WIDTH];

endmodule
