module pb_writer #(
  parameter int DATA_WIDTH  = 32,
  parameter int NUM_PORTS   = 8,
  parameter int NUM_CLASSES = 4,
  parameter int NUM_BANKS   = 8,
  parameter int PAGE_WORDS  = 32,
  parameter int NUM_PAGES   = 64,
  parameter int ROW_BITS    = 8,
  parameter int PORT_BITS   = $clog2(NUM_PORTS),
  parameter int CLASS_BITS  = $clog2(NUM_CLASSES),
  parameter int BANK_BITS   = NUM_BANKS > 1 ? $clog2(NUM_BANKS) : 1,
  parameter int PAGE_BITS   = $clog2(NUM_PAGES),
  parameter int WORD_BITS   = $clog2(PAGE_WORDS),
  parameter int DESC_BITS   = 1 + WORD_BITS + PAGE_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  abort,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [DATA_WIDTH+1:0] in_word,

  output logic                  alloc_request,
  input  logic                  alloc_grant,
  input  logic [PAGE_BITS-1:0]  alloc_page,
  output logic                  free_valid,
  output logic [PAGE_BITS-1:0]  free_page,

  input  logic                  slot_active,
  input  logic [BANK_BITS-1:0]  slot_bank,
  output logic                  bank_write,
  output logic [ROW_BITS-1:0]   bank_row,
  output logic [DATA_WIDTH-1:0] bank_data,

  output logic                  enq_valid,
  input  logic                  enq_ready,
  output logic [PORT_BITS-1:0]  enq_port,
  output logic [CLASS_BITS-1:0] enq_class,
  output logic [DESC_BITS-1:0]  enq_desc
);

  localparam int BANK_SHIFT    = $clog2(NUM_BANKS);
  localparam int ROWS_PER_PAGE = PAGE_WORDS / NUM_BANKS;

  typedef enum logic [1:0] {IDLE, BODY, ENQUEUE} state_t;

  state_t                state;
  logic [WORD_BITS-1:0]  count, last;
  logic [PAGE_BITS-1:0]  page;
  logic                  error;

  logic                  word_sop, word_eop, aligned, store;
  logic [DATA_WIDTH-1:0] word_data;

  assign word_sop  = in_word[DATA_WIDTH+1];
  assign word_eop  = in_word[DATA_WIDTH];
  assign word_data = in_word[DATA_WIDTH-1:0];

  // word count of the packet goes to bank count mod NUM_BANKS, so it waits for that bank's slot
  assign aligned = slot_active && 32'(slot_bank) == 32'(count) % NUM_BANKS;
  assign store   = !abort && in_valid && state == BODY && !(word_sop && count != '0) && aligned;

  assign alloc_request = !abort && in_valid && state == IDLE && word_sop;

  // outside a packet, words without sop are dropped, which also takes the tail of a truncated packet
  assign in_ready = state == IDLE ? !abort && in_valid && !word_sop : store;

  assign bank_write = store;
  assign bank_row   = ROW_BITS'(page * ROWS_PER_PAGE + (count >> BANK_SHIFT));
  assign bank_data  = word_data;

  assign enq_valid = !abort && state == ENQUEUE;
  assign enq_desc  = {error, last, page};

  assign free_valid = abort && (state == BODY || state == ENQUEUE);
  assign free_page  = page;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= IDLE;
      count     <= '0;
      last      <= '0;
      page      <= '0;
      error     <= 1'b0;
      enq_port  <= '0;
      enq_class <= '0;
    end else if (abort)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (alloc_grant) begin
            page      <= alloc_page;
            enq_port  <= word_data[PORT_BITS-1:0];
            enq_class <= word_data[PORT_BITS +: CLASS_BITS];
            count     <= '0;
            error     <= 1'b0;
            state     <= BODY;
          end
        BODY:
          if (in_valid && word_sop && count != '0) begin
            // a new packet began before this one ended: close it short, marked as an error
            last  <= count - 1'b1;
            error <= 1'b1;
            state <= ENQUEUE;
          end else if (store) begin
            count <= count + 1'b1;
            last  <= count;
            if (word_eop)
              state <= ENQUEUE;
            else if (count == WORD_BITS'(PAGE_WORDS - 1)) begin
              error <= 1'b1;
              state <= ENQUEUE;
            end
          end
        ENQUEUE:
          if (enq_ready)
            state <= IDLE;
      endcase

endmodule
