// 32-bit subtractor with a carry-select upper half, modulo the 511-chip code for code phases.
module carry_select_subtractor (
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  input  logic        code_phase,   // both operands are code phases below 511 * 2**23
  output logic [31:0] difference
);

  // SEGMENTS
  // The upper half is formed for both borrows at once, since a 32-bit ripple after the
  // estimator SRAM's read does not fit the cycle at the slow corner. The chip field (bits 31:23)
  // is formed less 0, 1 and 2, for the borrow into it and the chip taken off a code phase.
  logic [16:0] lower;
  logic [7:0]  middle_no_borrow;
  logic [7:0]  middle_borrow;
  logic [9:0]  chip_exact;
  logic [9:0]  chip_less_one;
  logic [8:0]  chip_less_two;

  assign lower = {1'b0, minuend[15:0]} - {1'b0, subtrahend[15:0]};
  assign middle_no_borrow = {1'b0, minuend[22:16]} - {1'b0, subtrahend[22:16]};
  assign middle_borrow = {1'b0, minuend[22:16]} + {1'b1, ~subtrahend[22:16]};
  assign chip_exact = {1'b0, minuend[31:23]} - {1'b0, subtrahend[31:23]};
  assign chip_less_one = {1'b0, minuend[31:23]} + {1'b1, ~subtrahend[31:23]};

  // Minuend, inverted subtrahend and all ones, added through one carry-save level.
  assign chip_less_two = (minuend[31:23] ^ subtrahend[31:23]) + {minuend[30:23] | ~subtrahend[30:23], 1'b0};

  // SELECTS
  // AND-OR selects, because Yosys shares two adders behind a multiplexer and the borrow
  // would then ripple through the upper half again.
  function automatic logic [8:0] select_chip(input logic pick, input logic [8:0] one, input logic [8:0] zero);
    select_chip = ({9{pick}} & one) | ({9{!pick}} & zero);
  endfunction

  // CODE MODULUS
  // A code phase difference that borrows out of bit 31 is taken one chip lower, which adds the
  // code length 511 * 2**23 modulo 2**32. Only the chip field changes.
  logic [8:0] chip_field_clear;   // no borrow into bit 23
  logic [8:0] chip_field_set;     // borrow into bit 23

  assign chip_field_clear = select_chip(code_phase && chip_exact[9], chip_less_one[8:0], chip_exact[8:0]);
  assign chip_field_set = select_chip(code_phase && chip_less_one[9], chip_less_two, chip_less_one[8:0]);

  // HALVES
  logic [15:0] upper_no_borrow;
  logic [15:0] upper_borrow;
  logic [15:0] borrow_mask;

  assign upper_no_borrow = {select_chip(middle_no_borrow[7], chip_field_set, chip_field_clear), middle_no_borrow[6:0]};
  assign upper_borrow = {select_chip(middle_borrow[7], chip_field_set, chip_field_clear), middle_borrow[6:0]};

  assign borrow_mask = {16{lower[16]}};
  assign difference[15:0] = lower[15:0];
  assign difference[31:16] = (upper_borrow & borrow_mask) | (upper_no_borrow & ~borrow_mask);

endmodule
