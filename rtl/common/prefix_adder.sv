// Kogge-Stone adder whose prefix tree survives area-oriented mapping.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // The tree forms the carries out of bits 0 to WIDTH - 2, the carry out of the top bit is not needed.
  localparam int CARRIES = WIDTH - 1;
  localparam int LEVELS = $clog2(CARRIES);

  // BIT GENERATE AND PROPAGATE
  logic [WIDTH-1:0]             bit_propagate;
  logic [LEVELS:0][CARRIES-1:0] group_generate;
  logic [LEVELS:0][CARRIES-1:0] group_propagate;

  assign bit_propagate = a ^ b;
  assign group_generate[0] = a[CARRIES-1:0] & b[CARRIES-1:0];
  assign group_propagate[0] = bit_propagate[CARRIES-1:0];

  // PREFIX TREE
  // Level l joins the group ending at each bit with the group 2**l bits below it. Every joined signal is kept as a
  // net of its own, because mapping for area otherwise folds the tree into chains about 30 gates deep. The propagate
  // of a group that reaches down to bit 0 is never used, so it is not formed.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < CARRIES; i++) begin : g_bit
      if (i < SPAN) begin : g_done
        assign group_generate[level + 1][i] = group_generate[level][i];
      end else begin : g_join
        (* keep *) logic joined_generate;

        assign joined_generate = group_generate[level][i]
                               | (group_propagate[level][i] & group_generate[level][i - SPAN]);
        assign group_generate[level + 1][i] = joined_generate;
      end

      if (i >= 2 * SPAN) begin : g_span
        (* keep *) logic joined_propagate;

        assign joined_propagate = group_propagate[level][i] & group_propagate[level][i - SPAN];
        assign group_propagate[level + 1][i] = joined_propagate;
      end
    end
  end

  // SUM
  assign sum = bit_propagate ^ {group_generate[LEVELS], 1'b0};

endmodule
