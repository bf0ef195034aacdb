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
  input  logic                            out_spare,
  output logic [DATA_WIDTH+2:0]           out_word
);

  localparam int BANK_SHIFT    = $clog2(NUM_BANKS);
  localparam int ROWS_PER_PAGE = PAGE_WORDS / NUM_BANKS;

  logic                  busy;
  logic [PAGE_BITS-1:0]  page;
  logic [WORD_BITS-1:0]  last, word;
  logic                  error;
  logic                  pending, pending_first, pending_last, pending_error;
  logic [BANK_BITS-1:0]  pending_bank;
  logic                  aligned, room, last_word;

  assign desc_request = !abort && !busy;

  // word goes out of bank word mod NUM_BANKS, and only when the egress FIFO can take it a cycle later
  assign aligned   = slot_active && 32'(slot_bank) == 32'(word) % NUM_BANKS;
  assign room      = pending ? out_spare : out_ready;
  assign bank_read = !abort && busy && aligned && room;
  assign bank_row  = ROW_BITS'(page * ROWS_PER_PAGE + (word >> BANK_SHIFT));
  assign last_word = word == last;

  assign out_valid = !abort && pending;
  assign out_word  = {pending_error, pending_last, pending_first, bank_rd_data[pending_bank*DATA_WIDTH +: DATA_WIDTH]};

  // the page is free once its last word has been read
  assign free_valid = bank_read && last_word || abort && (busy || desc_valid);
  assign free_page  = busy ? page : desc[PAGE_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy          <= 1'b0;
      page          <= '0;
      last          <= '0;
      word          <= '0;
      error         <= 1'b0;
      pending       <= 1'b0;
      pending_first <= 1'b0;
      pending_last  <= 1'b0;
      pending_error <= 1'b0;
      pending_bank  <= '0;
    end else if (abort) begin
      busy    <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= bank_read;
      if (bank_read) begin
        pending_first <= word == '0;
        pending_last  <= last_word;
        pending_error <= error && last_word;
        pending_bank  <= slot_bank;
        word          <= word + 1'b1;
        if (last_word)
          busy <= 1'b0;
      end
      if (desc_valid && !busy) begin
        busy  <= 1'b1;
        {error, last, page} <= desc;
        word  <= '0;
      end
    end

endmodule
