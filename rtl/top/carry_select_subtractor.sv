// 32-bit subtractor with a carry-select upper half.
module carry_select_subtractor (
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  output logic [31:0] difference
);

  logic [16:0] lower;
  logic [15:0] upper_no_borrow;
  logic [15:0] upper_borrow;

  // HALVES
  // The upper half is formed for both borrows at once, since a 32-bit ripple after the
  // estimator SRAM's read does not fit the cycle at the slow corner.
  assign lower = {1'b0, minuend[15:0]} - {1'b0, subtrahend[15:0]};
  assign upper_no_borrow = minuend[31:16] - subtrahend[31:16];
  assign upper_borrow = minuend[31:16] + ~subtrahend[31:16];

  // SELECT
  // An AND-OR select, because Yosys shares two adders behind a multiplexer and the borrow
  // would then ripple through the upper half again.
  logic [15:0] borrow_mask;

  assign borrow_mask = {16{lower[16]}};
  assign difference[15:0] = lower[15:0];
  assign difference[31:16] = (upper_borrow & borrow_mask) | (upper_no_borrow & ~borrow_mask);

endmodule
