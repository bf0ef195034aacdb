module pb_drr #(
  parameter int NUM_CLASSES  = 4,
  parameter int WORD_BITS    = 5,
  parameter int DEFICIT_BITS = 8,
  parameter logic [NUM_CLASSES*8-1:0] QUANTA = {8'd8, 8'd16, 8'd24, 8'd32},
  parameter int CLASS_BITS   = NUM_CLASSES > 1 ? $clog2(NUM_CLASSES) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   active,
  input  logic [NUM_CLASSES-1:0] backlog,
  output logic                   serve,
  output logic [CLASS_BITS-1:0]  current,

  input  logic                   charge,
  input  logic [WORD_BITS:0]     charge_words
);

  logic signed [DEFICIT_BITS-1:0] deficit [0:NUM_CLASSES-1];
  logic [CLASS_BITS-1:0]          next;

  assign serve = backlog[current] && deficit[current] > 0;
  assign next  = CLASS_BITS'((32'(current) + 1) % NUM_CLASSES);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current <= '0;
      for (int c = 0; c < NUM_CLASSES; c++)
        deficit[c] <= '0;
    end else if (charge) begin
      deficit[current] <= deficit[current] - DEFICIT_BITS'(charge_words);
    end else if (active && !serve) begin
      // move on: an idle class loses its credit but keeps its debt, the next class gains its quantum if it has
      // packets
      current <= next;
      if (!backlog[current] && deficit[current] > 0)
        deficit[current] <= '0;
      if (backlog[next])
        deficit[next] <= deficit[next] + DEFICIT_BITS'(QUANTA[8*next +: 8]);
    end

endmodule
