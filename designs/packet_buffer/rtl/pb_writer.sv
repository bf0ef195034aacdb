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

  localparam int BANK_SHIFT = $clog2(NUM_BANKS);
  localparam int ROWS_PER_PAGE = PAGE_WORDS / NUM_BANKS;

  typedef enum logic [2:0] {IDLE, BODY, DRAIN, ENQUEUE, DISCARD} state_t;

  state_t                  state;
  logic [WORD_BITS:0]      count;
  logic [WORD_BITS-1:0]    last;
  logic [PAGE_BITS-1:0]    page;
  logic                    error, truncated;
  logic [NUM_BANKS-1:0]    slot_full;
  logic [DATA_WIDTH-1:0]   slot_data [0:NUM_BANKS-1];

  logic                    word_sop, word_eop;
  logic [DATA_WIDTH-1:0]   word_data;
  logic [BANK_BITS-1:0]    fill_slot;
  logic                    store, start;
  logic [WORD_BITS:0]      stripe;

  assign word_sop  = in_word[DATA_WIDTH+1];
  assign word_eop  = in_word[DATA_WIDTH];
  assign word_data = in_word[DATA_WIDTH-1:0];
  assign fill_slot = BANK_BITS'(count % NUM_BANKS);

  // ingress word handling
  always_comb begin
    in_ready      = 1'b0;
    store         = 1'b0;
    start         = 1'b0;
    alloc_request = 1'b0;
    if (!abort && in_valid)
      case (state)
        IDLE:
          if (!word_sop)
            in_ready = 1'b1;
          else begin
            alloc_request = 1'b1;
            start         = alloc_grant;
            in_ready      = alloc_grant;
            store         = alloc_grant;
          end
        BODY:
          if (!word_sop && !slot_full[fill_slot]) begin
            in_ready = 1'b1;
            store    = 1'b1;
          end
        DISCARD:
          in_ready = ~word_sop;
        default: ;
      endcase
  end

  // bank write at this port's slot
  always_comb begin
    stripe = count >> BANK_SHIFT;
    if (32'(slot_bank) >= 32'(count % NUM_BANKS))
      stripe = stripe - 1'b1;
  end

  assign bank_write = slot_active & slot_full[slot_bank];
  assign bank_row   = ROW_BITS'(page * ROWS_PER_PAGE + stripe);
  assign bank_data  = slot_data[slot_bank];

  assign enq_valid = ~abort & (state == ENQUEUE);
  assign enq_desc  = {error, last, page};

  assign free_valid = abort & (state == BODY || state == DRAIN || state == ENQUEUE);
  assign free_page  = page;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= IDLE;
      count     <= '0;
      last      <= '0;
      page      <= '0;
      error     <= 1'b0;
      truncated <= 1'b0;
      enq_port  <= '0;
      enq_class <= '0;
      slot_full <= '0;
    end else if (abort) begin
      state     <= IDLE;
      count     <= '0;
      truncated <= 1'b0;
      slot_full <= '0;
    end else begin
      if (bank_write)
        slot_full[slot_bank] <= 1'b0;
      if (store)
        slot_full[fill_slot] <= 1'b1;

      case (state)
        IDLE:
          if (start) begin
            page      <= alloc_page;
            enq_port  <= word_data[PORT_BITS-1:0];
            enq_class <= word_data[PORT_BITS +: CLASS_BITS];
            count     <= 1;
            last      <= '0;
            error     <= 1'b0;
            if (word_eop)
              state <= DRAIN;
            else
              state <= BODY;
          end
        BODY:
          if (in_valid && word_sop) begin
            // a new packet began before this one ended: close it short, marked as an error
            last  <= WORD_BITS'(count - 1'b1);
            error <= 1'b1;
            state <= DRAIN;
          end else if (store) begin
            count <= count + 1'b1;
            last  <= count[WORD_BITS-1:0];
            if (word_eop)
              state <= DRAIN;
            else if (count == PAGE_WORDS - 1) begin
              error     <= 1'b1;
              truncated <= 1'b1;
              state     <= DRAIN;
            end
          end
        DRAIN:
          if (slot_full == '0)
            state <= ENQUEUE;
        ENQUEUE:
          if (enq_ready) begin
            state     <= truncated ? DISCARD : IDLE;
            count     <= '0;
            truncated <= 1'b0;
          end
        DISCARD:
          if (in_valid && (word_sop || word_eop))
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (store)
      slot_data[fill_slot] <= word_data;

endmodule
