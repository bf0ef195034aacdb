module pb_free_list #(
  parameter int NUM_PAGES  = 64,
  parameter int NUM_ALLOC  = 8,
  parameter int NUM_FREE   = 16,
  parameter int PAGE_BITS  = $clog2(NUM_PAGES)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NUM_ALLOC-1:0]          alloc_request,
  output logic [NUM_ALLOC-1:0]          alloc_grant,
  output logic [PAGE_BITS-1:0]          alloc_page,

  input  logic [NUM_FREE-1:0]           free_valid,
  input  logic [NUM_FREE*PAGE_BITS-1:0] free_page
);

  logic [NUM_PAGES-1:0] free_map, taken, returned;
  logic                 any_free;

  always_comb begin
    alloc_page = '0;
    any_free   = 1'b0;
    for (int p = NUM_PAGES - 1; p >= 0; p--)
      if (free_map[p]) begin
        alloc_page = PAGE_BITS'(p);
        any_free   = 1'b1;
      end
  end

  pb_rr_arbiter #(.N(NUM_ALLOC)) arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(alloc_request & {NUM_ALLOC{any_free}}),
    .advance(1'b1),
    .grant  (alloc_grant)
  );

  always_comb begin
    taken    = '0;
    returned = '0;
    if (|alloc_grant)
      taken[alloc_page] = 1'b1;
    for (int f = 0; f < NUM_FREE; f++)
      if (free_valid[f])
        returned[free_page[f*PAGE_BITS +: PAGE_BITS]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      free_map <= '1;
    else
      free_map <= (free_map & ~taken) | returned;

endmodule
