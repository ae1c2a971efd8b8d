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

  // READY PORT REGISTERS
  // The registered ready is kept in four copies, each of which selects at most ten outputs, to keep a buffer tree off
  // the path to the output pins. Because synthesis merges equal registers, the copies differ in sense or in reset
  // value. Both entries are empty during reset and in the first cycle after it, so no copy's reset value reaches an
  // output.
  logic ready_seen_valid;    // result_ready of the previous cycle, for result_valid, result_last and byte 0
  logic ready_seen_byte1;    // the same, reset high, for byte 1
  logic ready_missed_byte2;  // result_ready low in the previous cycle, for byte 2
  logic ready_missed_byte3;  // the same, reset high, for byte 3

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_seen_valid <= 1'b0;
      ready_seen_byte1 <= 1'b1;
      ready_missed_byte2 <= 1'b0;
      ready_missed_byte3 <= 1'b1;
    end else begin
      ready_seen_valid <= result_ready;
      ready_seen_byte1 <= result_ready;
      ready_missed_byte2 <= !result_ready;
      ready_missed_byte3 <= !result_ready;
    end
  end

  // OFFER
  // Whether the word offered in the previous cycle passed is known only from the registered ready. Both outcomes are
  // therefore kept in registers: the held entry repeats that word and the next entry is the word after it. When no word
  // was offered in the previous cycle, both entries hold the same word and the choice does not matter.
  logic        waiting;     // the word offered in the previous cycle did not pass
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_last;
  logic        next_valid;
  logic [31:0] next_data;
  logic        next_last;
  logic        next_empty;  // the inverse of next_valid, for the held entry's input select

  assign result_valid = ready_seen_valid ? next_valid : held_valid;
  assign result_last = ready_seen_valid ? next_last : held_last;
  assign result_data[7:0] = ready_seen_valid ? next_data[7:0] : held_data[7:0];
  assign result_data[15:8] = ready_seen_byte1 ? next_data[15:8] : held_data[15:8];
  assign result_data[23:16] = ready_missed_byte2 ? held_data[23:16] : next_data[23:16];
  assign result_data[31:24] = ready_missed_byte3 ? held_data[31:24] : next_data[31:24];

  // ENTRY UPDATE
  // The entries are steered by waiting and not by the outputs, so that no output pin also drives logic inside. The
  // held entry selects its input by next_empty, a register of its own, because next_valid also feeds result_valid. A
  // word is offered while one waits or the next entry is valid. The next entry is kept while the held word waits,
  // which is the only case in which both entries are taken. An entry takes data only with a valid word, since the
  // stream's data are undefined between words and would otherwise reach the ports.
  logic offering;
  logic keep_next;

  assign offering = waiting || next_valid;
  assign keep_next = waiting && next_valid;
  assign in_ready = !keep_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
      held_valid <= 1'b0;
      held_data <= '0;
      held_last <= 1'b0;
      next_valid <= 1'b0;
      next_data <= '0;
      next_last <= 1'b0;
      next_empty <= 1'b1;
    end else begin
      waiting <= offering && !result_ready;
      if (!waiting) begin
        if (next_empty) begin
          held_valid <= in_valid;
          if (in_valid) begin
            held_data <= in_data;
            held_last <= in_last;
          end
        end else begin
          held_valid <= 1'b1;
          held_data <= next_data;
          held_last <= next_last;
        end
      end
      if (!keep_next) begin
        next_valid <= in_valid;
        next_empty <= !in_valid;
        if (in_valid) begin
          next_data <= in_data;
          next_last <= in_last;
        end
      end
    end
  end

endmodule
