// Five-stage 18 x 34 signed multiply-add that carries an operation tag beside the result.
module rls_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] a,
  input  logic signed [33:0] b,
  input  logic signed [47:0] addend,
  input  logic [3:0]         tag,
  output logic signed [51:0] product,
  output logic [3:0]         product_tag
);

  localparam int ROWS = 20;
  localparam int FIRST_LEVELS = 3;
  localparam int PARTIAL_ROWS = 7;
  localparam int SECOND_LEVELS = 4;
  localparam int BLOCKS = 6;
  localparam int BLOCK_WIDTH = 9;
  localparam int ADD_WIDTH = BLOCKS * BLOCK_WIDTH;
  localparam logic [51:0] SIGN_ROW = {1'b1, 17'd0, 1'b1, 33'd0};

  typedef logic [51:0] row_set_t [ROWS];

  logic signed [17:0] a_q;
  logic signed [33:0] b_q;
  logic        [47:0] addend_q;
  logic        [51:0] partial_rows [PARTIAL_ROWS - 1];
  logic               partial_sign;
  logic        [51:0] sum_row;
  logic        [51:0] carry_row;
  logic [3:0]         tag_operand;
  logic [3:0]         tag_partial;
  logic [3:0]         tag_compress;
  logic [3:0]         tag_add;
  logic [BLOCK_WIDTH:0] block_sum_zero [BLOCKS];
  logic [BLOCK_WIDTH:0] block_sum_one [BLOCKS];

  // TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_operand <= '0;
      tag_partial <= '0;
      tag_compress <= '0;
      tag_add <= '0;
      product_tag <= '0;
    end else begin
      tag_operand <= tag;
      tag_partial <= tag_operand;
      tag_compress <= tag_partial;
      tag_add <= tag_compress;
      product_tag <= tag_add;
    end
  end

  // OPERANDS
  always_ff @(posedge clk) begin
    if (tag != '0) begin
      a_q <= a;
      b_q <= b;
      addend_q <= addend;
    end
  end

  // PARTIAL PRODUCTS
  // Each row is a_q[i] x b_q with its sign bit inverted, and the constant row takes back the 2**33 that
  // every inverted sign adds, so no row needs a sign extension. The top row is negative and is built
  // from ~b_q plus one.
  row_set_t rows;

  always_comb begin
    rows = '{default: '0};
    for (int row = 0; row < 17; row++) begin
      rows[row] = (a_q[row] ? {18'd0, !b_q[33], b_q[32:0]} : {18'd0, 1'b1, 33'd0}) << row;
    end
    rows[17] = (a_q[17] ? {18'd0, b_q[33], ~b_q[32:0]} : {18'd0, 1'b1, 33'd0}) << 17;
    rows[18] = {{4{addend_q[47]}}, addend_q};
    rows[19] = SIGN_ROW | (52'(a_q[17]) << 17);
  end

  // CARRY-SAVE TREE
  // One level adds the rows in groups of three and passes the remainder down, so 20 rows become 14,
  // 10, 7, 5, 4, 3 and 2.
  function automatic row_set_t compress(input row_set_t level_rows, input int count);
    row_set_t result;
    int next;
    result = '{default: '0};
    next = 0;
    for (int group = 0; group < ROWS / 3; group++) begin
      if (3 * group + 2 < count) begin
        result[next] = level_rows[3 * group] ^ level_rows[3 * group + 1] ^ level_rows[3 * group + 2];
        result[next + 1] = ((level_rows[3 * group] & level_rows[3 * group + 1])
                            | (level_rows[3 * group] & level_rows[3 * group + 2])
                            | (level_rows[3 * group + 1] & level_rows[3 * group + 2])) << 1;
        next = next + 2;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      if (row >= 3 * (count / 3) && row < count) begin
        result[next] = level_rows[row];
        next = next + 1;
      end
    end
    return result;
  endfunction

  function automatic int compressed_count(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  row_set_t first_tree [FIRST_LEVELS + 1];
  row_set_t second_tree [SECOND_LEVELS + 1];

  always_comb begin
    int count;
    first_tree[0] = rows;
    count = ROWS;
    for (int level = 0; level < FIRST_LEVELS; level++) begin
      first_tree[level + 1] = compress(first_tree[level], count);
      count = compressed_count(count);
    end
  end

  // The last row of the first tree is the constant row, passed down unchanged, so only its a_q[17] bit
  // is registered. Synthesis would remove the constant flops, which then have no partner in equivalence.
  always_ff @(posedge clk) begin
    if (tag_operand != '0) begin
      for (int row = 0; row < PARTIAL_ROWS - 1; row++) begin
        partial_rows[row] <= first_tree[FIRST_LEVELS][row];
      end
      partial_sign <= a_q[17];
    end
  end

  always_comb begin
    int count;
    second_tree[0] = '{default: '0};
    for (int row = 0; row < PARTIAL_ROWS - 1; row++) begin
      second_tree[0][row] = partial_rows[row];
    end
    second_tree[0][PARTIAL_ROWS - 1] = SIGN_ROW | (52'(partial_sign) << 17);
    count = PARTIAL_ROWS;
    for (int level = 0; level < SECOND_LEVELS; level++) begin
      second_tree[level + 1] = compress(second_tree[level], count);
      count = compressed_count(count);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_partial != '0) begin
      sum_row <= second_tree[SECOND_LEVELS][0];
      carry_row <= second_tree[SECOND_LEVELS][1];
    end
  end

  // FINAL ADD
  // Each 9-bit block is summed for both carries in, and the block carries pick the sums a cycle later.
  // Mapping turns any wider adder into a ripple chain that fills the clock period, so the blocks stay short.
  logic [ADD_WIDTH - 1:0] sum_wide;
  logic [ADD_WIDTH - 1:0] carry_wide;
  logic [BLOCKS - 1:0]    block_carry;
  logic [ADD_WIDTH - 1:0] block_total;

  assign sum_wide = {{(ADD_WIDTH - 52){1'b0}}, sum_row};
  assign carry_wide = {{(ADD_WIDTH - 52){1'b0}}, carry_row};

  always_ff @(posedge clk) begin
    if (tag_compress != '0) begin
      for (int block = 0; block < BLOCKS; block++) begin
        block_sum_zero[block] <= {1'b0, sum_wide[BLOCK_WIDTH * block +: BLOCK_WIDTH]}
                                 + {1'b0, carry_wide[BLOCK_WIDTH * block +: BLOCK_WIDTH]};
        block_sum_one[block] <= (BLOCK_WIDTH + 1)'(({1'b0, sum_wide[BLOCK_WIDTH * block +: BLOCK_WIDTH], 1'b1}
                                                    + {1'b0, carry_wide[BLOCK_WIDTH * block +: BLOCK_WIDTH], 1'b1})
                                                   >> 1);
      end
    end
  end

  always_comb begin
    block_carry[0] = 1'b0;
    for (int block = 0; block < BLOCKS; block++) begin
      block_total[BLOCK_WIDTH * block +: BLOCK_WIDTH] = block_carry[block] ? block_sum_one[block][BLOCK_WIDTH - 1:0]
                                                                           : block_sum_zero[block][BLOCK_WIDTH - 1:0];
      if (block < BLOCKS - 1) begin
        block_carry[block + 1] = block_carry[block] ? block_sum_one[block][BLOCK_WIDTH]
                                                    : block_sum_zero[block][BLOCK_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_add != '0) begin
      product <= block_total[51:0];
    end
  end

endmodule
