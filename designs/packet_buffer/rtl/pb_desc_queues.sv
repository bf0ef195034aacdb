module pb_desc_queues #(
  parameter int NUM_PORTS   = 8,
  parameter int LOCAL_PORTS = 2,
  parameter int NUM_CLASSES = 4,
  parameter int WORD_BITS   = 5,
  parameter int DESC_BITS   = 12,
  parameter logic [NUM_CLASSES*8-1:0] QUANTA = {8'd8, 8'd16, 8'd24, 8'd32},
  parameter int LOCAL_BITS  = LOCAL_PORTS > 1 ? $clog2(LOCAL_PORTS) : 1,
  parameter int CLASS_BITS  = NUM_CLASSES > 1 ? $clog2(NUM_CLASSES) : 1
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [NUM_PORTS-1:0]            enq_valid,
  output logic [NUM_PORTS-1:0]            enq_ready,
  input  logic [NUM_PORTS*LOCAL_BITS-1:0] enq_local,
  input  logic [NUM_PORTS*CLASS_BITS-1:0] enq_class,
  input  logic [NUM_PORTS*DESC_BITS-1:0]  enq_desc,

  input  logic [LOCAL_PORTS-1:0]          desc_request,
  output logic [LOCAL_PORTS-1:0]          desc_valid,
  output logic [DESC_BITS-1:0]            desc
);

  localparam int MEM_WORDS   = 64;
  localparam int MEM_BITS    = 21;
  localparam int NUM_QUEUES  = LOCAL_PORTS * NUM_CLASSES;
  localparam int QUEUE_DEPTH = MEM_WORDS / NUM_QUEUES;
  localparam int INDEX_BITS  = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_BITS  = $clog2(NUM_QUEUES);

  logic [INDEX_BITS:0]    head [0:NUM_QUEUES-1];
  logic [INDEX_BITS:0]    tail [0:NUM_QUEUES-1];
  logic [NUM_QUEUES-1:0]  backlog, full;

  logic [LOCAL_PORTS-1:0] serve, deq_grant;
  logic [CLASS_BITS-1:0]  current [0:LOCAL_PORTS-1];
  logic [LOCAL_PORTS-1:0] read_valid;
  logic [NUM_PORTS-1:0]   enq_eligible, enq_grant;
  logic                   dequeue, enqueue;
  logic [QUEUE_BITS-1:0]  deq_queue, enq_queue;
  logic [5:0]             address;
  logic [MEM_BITS-1:0]    write_word, read_word;

  // queue state
  always_comb
    for (int q = 0; q < NUM_QUEUES; q++) begin
      backlog[q] = head[q] != tail[q];
      full[q]    = head[q] == {~tail[q][INDEX_BITS], tail[q][INDEX_BITS-1:0]};
    end

  // scheduling for each local port
  for (genvar l = 0; l < LOCAL_PORTS; l++) begin : port
    pb_drr #(
      .NUM_CLASSES(NUM_CLASSES),
      .WORD_BITS  (WORD_BITS),
      .QUANTA     (QUANTA)
    ) drr (
      .clk         (clk),
      .rst_n       (rst_n),
      .active      (desc_request[l] & ~read_valid[l]),
      .backlog     (backlog[l*NUM_CLASSES +: NUM_CLASSES]),
      .serve       (serve[l]),
      .current     (current[l]),
      .charge      (desc_valid[l]),
      .charge_words({1'b0, desc[DESC_BITS-2 -: WORD_BITS]} + 1'b1)
    );
  end

  // one memory access a cycle, dequeues first
  pb_rr_arbiter #(.N(LOCAL_PORTS)) deq_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(serve & desc_request & ~read_valid),
    .advance(1'b1),
    .grant  (deq_grant)
  );

  always_comb
    for (int w = 0; w < NUM_PORTS; w++)
      enq_eligible[w] = enq_valid[w] &
        ~full[enq_local[w*LOCAL_BITS +: LOCAL_BITS] * NUM_CLASSES + enq_class[w*CLASS_BITS +: CLASS_BITS]];

  pb_rr_arbiter #(.N(NUM_PORTS)) enq_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(enq_eligible & {NUM_PORTS{~dequeue}}),
    .advance(1'b1),
    .grant  (enq_grant)
  );

  assign dequeue   = |deq_grant;
  assign enqueue   = |enq_grant;
  assign enq_ready = enq_grant;

  always_comb begin
    deq_queue  = '0;
    enq_queue  = '0;
    write_word = '0;
    for (int l = 0; l < LOCAL_PORTS; l++)
      if (deq_grant[l])
        deq_queue = QUEUE_BITS'(l * NUM_CLASSES + current[l]);
    for (int w = 0; w < NUM_PORTS; w++)
      if (enq_grant[w]) begin
        enq_queue  = QUEUE_BITS'(enq_local[w*LOCAL_BITS +: LOCAL_BITS] * NUM_CLASSES
                                 + enq_class[w*CLASS_BITS +: CLASS_BITS]);
        write_word = MEM_BITS'(enq_desc[w*DESC_BITS +: DESC_BITS]);
      end
    if (dequeue)
      address = 6'(deq_queue * QUEUE_DEPTH + head[deq_queue][INDEX_BITS-1:0]);
    else
      address = 6'(enq_queue * QUEUE_DEPTH + tail[enq_queue][INDEX_BITS-1:0]);
  end

  fakeram7_64x21 memory (
    .clk    (clk),
    .ce_in  (dequeue | enqueue),
    .we_in  (~dequeue & enqueue),
    .addr_in(address),
    .wd_in  (write_word),
    .rd_out (read_word)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        head[q] <= '0;
        tail[q] <= '0;
      end
    end else begin
      read_valid <= deq_grant;
      if (dequeue)
        head[deq_queue] <= head[deq_queue] + 1'b1;
      else if (enqueue)
        tail[enq_queue] <= tail[enq_queue] + 1'b1;
    end

  assign desc_valid = read_valid;
  assign desc       = read_word[DESC_BITS-1:0];

endmodule
