module hp_carry_save #(
  parameter  int INPUTS = 30,
  parameter  int LEVELS = 3,
  localparam int OUTPUTS = hp_pkg::carry_save_count(INPUTS, LEVELS)
) (
  input  logic [INPUTS-1:0][15:0]  words,
  output logic [OUTPUTS-1:0][15:0] sums
);

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = hp_pkg::carry_save_count(INPUTS, l);
    logic [COUNT-1:0][15:0] terms;

    if (l == 0) begin : first
      assign terms = words;
    end else begin : reduce
      localparam int ABOVE  = hp_pkg::carry_save_count(INPUTS, l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [15:0] a, b, c, carry;
        assign a     = level[l-1].terms[3*g];
        assign b     = level[l-1].terms[3*g + 1];
        assign c     = level[l-1].terms[3*g + 2];
        assign carry = (a & b) | (a & c) | (b & c);
        assign terms[2*g]     = a ^ b ^ c;
        // the carry out of bit 15 wraps to bit 0, since the sum is taken modulo ffff
        assign terms[2*g + 1] = {carry[14:0], carry[15]};
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : pass
        assign terms[2*GROUPS + r - 3*GROUPS] = level[l-1].terms[r];
      end
    end
  end

  assign sums = level[LEVELS].terms;

endmodule
