// Restoring divider for 2**32 / S, one quotient bit a cycle, for S of at least 65536.
module rls_divider (
  input  logic        clk,
  input  logic        start,
  input  logic        step,
  input  logic [32:0] divisor,
  output logic [16:0] quotient
);

  localparam int BLOCKS = 6;
  localparam int BLOCK_WIDTH = 6;
  localparam int FIRST_WIDTH = 34 - (BLOCKS - 1) * BLOCK_WIDTH;

  logic [32:0] remainder;
  logic [33:0] shifted;
  logic [33:0] divisor_inverted;
  logic [33:0] difference;
  logic        take;

  // The subtraction is a carry-select adder of a 4-bit block and five 6-bit blocks. The blocks are kept
  // apart in synthesis, or mapping turns them back into one ripple chain that misses the period.
  (* keep *) logic [FIRST_WIDTH:0] difference_first;
  (* keep *) logic [BLOCK_WIDTH:0] difference_zero [1:BLOCKS - 1];
  (* keep *) logic [BLOCK_WIDTH:0] difference_one [1:BLOCKS - 1];

  always_comb begin
    shifted = {remainder, 1'b0};
    divisor_inverted = ~{1'b0, divisor};
    difference_first = {1'b0, shifted[FIRST_WIDTH - 1:0]} + {1'b0, divisor_inverted[FIRST_WIDTH - 1:0]}
                       + (FIRST_WIDTH + 1)'(1);
    difference[FIRST_WIDTH - 1:0] = difference_first[FIRST_WIDTH - 1:0];
    take = difference_first[FIRST_WIDTH];
    for (int block = 1; block < BLOCKS; block++) begin
      int low;
      low = FIRST_WIDTH + (block - 1) * BLOCK_WIDTH;
      difference_zero[block] = {1'b0, shifted[low +: BLOCK_WIDTH]} + {1'b0, divisor_inverted[low +: BLOCK_WIDTH]};
      difference_one[block] = (BLOCK_WIDTH + 1)'(({1'b0, shifted[low +: BLOCK_WIDTH], 1'b1}
                                                 + {1'b0, divisor_inverted[low +: BLOCK_WIDTH], 1'b1}) >> 1);
      difference[low +: BLOCK_WIDTH] = take ? difference_one[block][BLOCK_WIDTH - 1:0]
                                            : difference_zero[block][BLOCK_WIDTH - 1:0];
      take = take ? difference_one[block][BLOCK_WIDTH] : difference_zero[block][BLOCK_WIDTH];
    end
  end

  // Quotient bits above 16 are zero because S is at least 2**16, so the division starts from the
  // remainder 2**15 that those 16 steps leave.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 33'h0_0000_8000;
    end else if (step) begin
      remainder <= take ? difference[32:0] : shifted[32:0];
      quotient <= {quotient[15:0], take};
    end
  end

endmodule
