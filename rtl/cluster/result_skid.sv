// Result port with a registered ready that holds every offered word until it is known to have passed.
module result_skid (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic [31:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready
);

  // READY PORT REGISTER
  logic ready_seen;  // result_ready of the previous cycle

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= result_ready;
    end
  end

  // OFFER
  // Whether the word offered in the previous cycle passed is known only from ready_seen. Both outcomes are therefore
  // kept in registers: the held entry repeats that word and the next entry is the word after it. When no word was
  // offered in the previous cycle, both entries hold the same word and the choice does not matter.
  logic        offered;       // a word was offered in the previous cycle
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_last;
  logic        next_valid;
  logic [31:0] next_data;
  logic        next_last;

  assign result_valid = ready_seen ? next_valid : held_valid;
  assign result_data = ready_seen ? next_data : held_data;
  assign result_last = ready_seen ? next_last : held_last;

  // ENTRY UPDATE
  // The next entry is kept while the held word waits, which is the only case in which both entries are taken.
  logic keep_next;

  assign keep_next = offered && !ready_seen && next_valid;
  assign in_ready = !keep_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offered <= 1'b0;
      held_valid <= 1'b0;
      held_data <= '0;
      held_last <= 1'b0;
      next_valid <= 1'b0;
      next_data <= '0;
      next_last <= 1'b0;
    end else begin
      offered <= result_valid;
      if (result_valid) begin
        held_valid <= 1'b1;
        held_data <= result_data;
        held_last <= result_last;
      end else begin
        held_valid <= in_valid;
        held_data <= in_data;
        held_last <= in_last;
      end
      if (!keep_next) begin
        next_valid <= in_valid;
        next_data <= in_data;
        next_last <= in_last;
      end
    end
  end

endmodule
