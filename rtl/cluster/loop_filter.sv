// Shared carrier and code loop filter on a fixed schedule, followed by the result stream.
module loop_filter #(
  parameter int CHANNELS = 7
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                epoch,               // strobe as held by the port register
  input  logic                parity,              // 1 in odd cycles
  output logic                dump_read,
  output logic [7:0]          dump_addr,
  input  logic [63:0]         dump_read_data,
  output logic                table_enable,
  output logic                table_write,
  output logic [7:0]          table_addr,
  output logic [31:0]         table_write_data,
  input  logic [31:0]         table_read_data,
  output logic                table_busy,          // epoch to the last write-back
  output logic                dump_busy,           // epoch to the end of the result stream
  output logic [CHANNELS-1:0] load,
  output logic [31:0]         load_carrier_freq_sat,
  output logic [31:0]         load_code_freq_sat,
  output logic [31:0]         load_carrier_freq_tone,
  output logic [31:0]         load_code_freq_tone,
  output logic                load_lane,
  output logic                stream_valid,
  output logic [31:0]         stream_data,
  output logic                stream_last,
  input  logic                stream_ready
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam logic [6:0] FIRST_WINDOW = 7'd88;  // window of channel 0 starts in cycle n + 89
  localparam logic [5:0] LAST_STEP = 6'd39;     // in cycle n + 128 + 40 c

  // RESULT STREAM STATES
  typedef enum logic [3:0] {
    STREAM_IDLE,
    STREAM_READ_SAT,
    STREAM_WAIT_SAT,
    STREAM_SAT_CODE,
    STREAM_SAT_CARRIER,
    STREAM_READ_TONE,
    STREAM_WAIT_TONE,
    STREAM_TONE_CODE,
    STREAM_TONE_CARRIER,
    STREAM_STATUS
  } stream_state_t;

  stream_state_t stream_state;
  logic [15:0]   tag_offset;
  logic          stream_channel_done;

  // PASS SEQUENCE
  logic                    pass_active;
  logic                    window_active;
  logic [6:0]              lead_count;
  logic [5:0]              step;
  logic [CHANNEL_BITS-1:0] channel;
  logic                    last_channel;
  logic                    stream_start;
  logic                    stream_active;

  assign last_channel = 32'(channel) == CHANNELS - 1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_active <= 1'b0;
      window_active <= 1'b0;
      lead_count <= '0;
      step <= '0;
      channel <= '0;
      stream_start <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      if (epoch) begin
        pass_active <= 1'b1;
        window_active <= 1'b0;
        lead_count <= 7'd2;
        step <= '0;
        channel <= '0;
      end else if (pass_active && !window_active) begin
        lead_count <= lead_count + 7'd1;
        if (lead_count == FIRST_WINDOW) begin
          window_active <= 1'b1;
        end
      end else if (window_active) begin
        if (step == LAST_STEP) begin
          step <= '0;
          if (last_channel) begin
            pass_active <= 1'b0;
            window_active <= 1'b0;
            stream_start <= 1'b1;
            channel <= '0;
          end else begin
            channel <= channel + 1'b1;
          end
        end else begin
          step <= step + 6'd1;
        end
      end else if (stream_ready && stream_channel_done) begin
        channel <= last_channel ? '0 : channel + 1'b1;
      end
    end
  end

  assign table_busy = epoch || pass_active;
  assign dump_busy = epoch || pass_active || stream_start || stream_active;

  // GAINS AND CONFIGURATION
  logic [4:0] gain_p;
  logic [4:0] gain_i;
  logic [4:0] gain_d;
  logic [4:0] gain_c;
  logic       loop_enable;
  logic       lane;

  // STEP PROGRAM
  // One channel a window: gains and configuration, then for each code the errors from the dump
  // words and the loop updates on the slot table words. The decoded step is registered, so each
  // action takes place one cycle after its step, and a shift is formed one cycle before its sum.
  typedef enum logic [1:0] {
    ERROR_HOLD,
    ERROR_FIRST,
    ERROR_ADD,
    ERROR_SUBTRACT
  } error_op_t;

  typedef enum logic [1:0] {
    SHIFT_BY_P,
    SHIFT_BY_I,
    SHIFT_BY_D,
    SHIFT_BY_C
  } shift_amount_t;

  typedef struct packed {
    logic          dump_read;
    logic [2:0]    dump_word;
    logic          table_enable;
    logic          table_write;
    logic [4:0]    table_word;
    error_op_t     error_op;
    logic [1:0]    error_field;
    logic          prompt_load;
    logic          prompt_upper;
    logic          gains_load;
    logic          config_load;
    logic          shift_load;
    logic          shift_code_error;
    shift_amount_t shift_amount;
    logic          sum_from_table;
    logic          sum_with_shift;
    logic          accumulator_load;
    logic          carrier_load;
    logic          carrier_from_table;
    logic          code_load;
    logic          code_index;
  } control_t;

  control_t                decoded;
  control_t                control;
  logic [CHANNEL_BITS-1:0] control_channel;
  logic                    tone;

  assign tone = step >= 6'd15;

  always_comb begin
    decoded = '0;
    decoded.sum_from_table = 1'b1;
    decoded.sum_with_shift = 1'b1;
    decoded.code_index = tone;

    if (window_active) begin
      case (step)
        // gains, configuration and the satellite errors from dump words 0 and 1
        6'd0: begin
          decoded.table_enable = 1'b1;
          decoded.table_word = 5'd8;
          decoded.dump_read = 1'b1;
          decoded.dump_word = 3'd0;
        end
        6'd1: begin
          decoded.table_enable = 1'b1;
          decoded.table_word = 5'd9;
        end
        6'd2: begin
          decoded.gains_load = 1'b1;
          decoded.error_op = ERROR_FIRST;
          decoded.error_field = 2'd3;
        end
        6'd3: begin
          decoded.config_load = 1'b1;
          decoded.error_op = ERROR_ADD;
          decoded.error_field = 2'd2;
          decoded.dump_read = 1'b1;
          decoded.dump_word = 3'd1;
        end
        6'd4: begin
          decoded.prompt_load = 1'b1;
        end
        6'd5: begin
          decoded.error_op = ERROR_SUBTRACT;
          decoded.error_field = 2'd3;
        end
        6'd6: begin
          decoded.error_op = ERROR_SUBTRACT;
          decoded.error_field = 2'd2;
        end

        // tone errors from dump words 1 and 2
        6'd15: begin
          decoded.error_op = ERROR_FIRST;
          decoded.error_field = 2'd1;
        end
        6'd16: begin
          decoded.error_op = ERROR_ADD;
          decoded.error_field = 2'd0;
          decoded.dump_read = 1'b1;
          decoded.dump_word = 3'd2;
        end
        6'd18: begin
          decoded.prompt_load = 1'b1;
          decoded.prompt_upper = 1'b1;
        end
        6'd19: begin
          decoded.error_op = ERROR_SUBTRACT;
          decoded.error_field = 2'd1;
        end
        6'd20: begin
          decoded.error_op = ERROR_SUBTRACT;
          decoded.error_field = 2'd0;
        end

        // loop updates, satellite in steps 7 to 14 and tone in steps 21 to 28
        6'd7, 6'd21: begin
          decoded.table_enable = 1'b1;
          decoded.table_word = {3'b001, tone, 1'b0};
        end
        6'd8, 6'd22: begin
          decoded.table_enable = 1'b1;
          decoded.table_word = {3'b000, tone, 1'b0};
          decoded.shift_load = 1'b1;
          decoded.shift_amount = SHIFT_BY_I;
        end
        6'd9, 6'd23: begin
          decoded.accumulator_load = 1'b1;
          decoded.table_enable = 1'b1;
          decoded.table_word = {3'b001, tone, 1'b1};
        end
        6'd10, 6'd24: begin
          decoded.table_enable = loop_enable;
          decoded.table_write = 1'b1;
          decoded.table_word = {3'b001, tone, 1'b0};
          decoded.sum_with_shift = 1'b0;
          decoded.accumulator_load = 1'b1;
          decoded.carrier_load = !loop_enable;
          decoded.carrier_from_table = 1'b1;
          decoded.shift_load = 1'b1;
          decoded.shift_amount = SHIFT_BY_P;
        end
        6'd11, 6'd25: begin
          decoded.sum_from_table = 1'b0;
          decoded.carrier_load = loop_enable;
          decoded.table_enable = 1'b1;
          decoded.table_word = {3'b000, tone, 1'b1};
          decoded.shift_load = 1'b1;
          decoded.shift_code_error = 1'b1;
          decoded.shift_amount = SHIFT_BY_D;
        end
        6'd12, 6'd26: begin
          decoded.accumulator_load = 1'b1;
        end
        6'd13, 6'd27: begin
          decoded.table_enable = loop_enable;
          decoded.table_write = 1'b1;
          decoded.table_word = {3'b001, tone, 1'b1};
          decoded.sum_with_shift = 1'b0;
          decoded.accumulator_load = 1'b1;
          decoded.shift_load = 1'b1;
          decoded.shift_code_error = 1'b1;
          decoded.shift_amount = SHIFT_BY_C;
        end
        6'd14, 6'd28: begin
          decoded.sum_from_table = 1'b0;
          decoded.code_load = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control <= '0;
      control_channel <= '0;
    end else begin
      control <= decoded;
      control_channel <= channel;
    end
  end

  assign table_enable = control.table_enable;
  assign table_write = control.table_write;
  assign table_addr = 8'({control_channel, control.table_word});

  // SETTINGS FROM THE SLOT TABLE
  always_ff @(posedge core_clk) begin
    if (control.gains_load) begin
      gain_p <= table_read_data[4:0];
      gain_i <= table_read_data[12:8];
      gain_d <= table_read_data[20:16];
      gain_c <= table_read_data[28:24];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loop_enable <= 1'b0;
      lane <= 1'b0;
    end else if (control.config_load) begin
      loop_enable <= table_read_data[1];
      lane <= table_read_data[0];
    end
  end

  // DISCRIMINATORS
  // Each magnitude is added or subtracted by inverting with a carry in. The operand is registered and
  // summed in the next cycle, which keeps the field select out of the adder's cycle.
  logic signed [17:0] code_error;
  logic signed [17:0] carrier_error;
  logic signed [15:0] field;
  logic signed [17:0] field_extended;
  logic               field_negate;
  logic signed [17:0] error_operand;
  logic               error_carry;
  error_op_t          error_step;
  logic [31:0]        prompt_pair;
  logic signed [17:0] prompt_q_extended;

  assign field = dump_read_data[16*control.error_field +: 16];
  assign field_extended = 18'(field);
  assign field_negate = field[15] ^ (control.error_op == ERROR_SUBTRACT);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_step <= ERROR_HOLD;
    end else begin
      error_step <= control.error_op;
    end
  end

  always_ff @(posedge core_clk) begin
    if (control.error_op != ERROR_HOLD) begin
      error_operand <= field_negate ? ~field_extended : field_extended;
      error_carry <= field_negate;
    end
    if (error_step != ERROR_HOLD) begin
      code_error <= (error_step == ERROR_FIRST ? 18'sd0 : code_error) + error_operand + 18'(error_carry);
    end
  end

  assign prompt_pair = control.prompt_upper ? dump_read_data[63:32] : dump_read_data[31:0];
  assign prompt_q_extended = 18'(signed'(prompt_pair[15:0]));

  always_ff @(posedge core_clk) begin
    if (control.prompt_load) begin
      carrier_error <= (prompt_pair[31] ? ~prompt_q_extended : prompt_q_extended) + 18'(prompt_pair[31]);
    end
  end

  // LOOP ARITHMETIC
  // The error is shifted at full width and only the sum is taken modulo 2**32.
  logic [4:0]         shift_amount;
  logic signed [33:0] shift_input;
  logic signed [33:0] shifted;
  logic [31:0]        shift_result;
  logic [31:0]        sum;
  logic [31:0]        accumulator;

  always_comb begin
    case (control.shift_amount)
      SHIFT_BY_I: shift_amount = gain_i;
      SHIFT_BY_D: shift_amount = gain_d;
      SHIFT_BY_C: shift_amount = gain_c;
      default: shift_amount = gain_p;
    endcase
  end

  assign shift_input = {control.shift_code_error ? code_error : carrier_error, 16'd0};
  assign shifted = shift_input >>> shift_amount;

  always_ff @(posedge core_clk) begin
    if (control.shift_load) begin
      shift_result <= shifted[31:0];
    end
  end

  // The sum is a Kogge-Stone adder in a module of its own. Area mapping turns a plain adder into a ripple chain, which
  // misses the cycle behind the operand multiplexers.
  logic [31:0] augend;
  logic [31:0] addend;

  assign augend = control.sum_from_table ? table_read_data : accumulator;
  assign addend = control.sum_with_shift ? shift_result : accumulator;

  prefix_adder #(
    .WIDTH (32)
  ) u_sum_adder (
    .a   (augend),
    .b   (addend),
    .sum (sum)
  );

  always_ff @(posedge core_clk) begin
    if (control.accumulator_load) begin
      accumulator <= sum;
    end
  end

  assign table_write_data = accumulator;

  // LOAD WORDS
  logic [31:0] carrier_freq [2];
  logic [31:0] code_freq [2];

  always_ff @(posedge core_clk) begin
    if (control.carrier_load) begin
      carrier_freq[control.code_index] <= control.carrier_from_table ? table_read_data : sum;
    end
    if (control.code_load) begin
      code_freq[control.code_index] <= loop_enable ? sum : table_read_data;
    end
  end

  // A channel takes its words at the end of the window's last step when that cycle is even, else a step earlier.
  // Samples reach a channel only in even cycles, so none comes in the cycle after a load and the NCO sums have two
  // cycles. The ports cannot tell, since the odd cycle in between brings no sample. The pulse is registered, so it
  // is set in the odd one of the two cycles before the last step.
  logic load_step;

  assign load_step = (step == LAST_STEP - 6'd2 || step == LAST_STEP - 6'd1) && parity;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        load[c] <= window_active && load_step && 32'(channel) == c;
      end
    end
  end

  assign load_carrier_freq_sat = carrier_freq[0];
  assign load_code_freq_sat = code_freq[0];
  assign load_carrier_freq_tone = carrier_freq[1];
  assign load_code_freq_tone = code_freq[1];
  assign load_lane = lane;

  // RESULT STREAM
  // Dump word 3 gives words 0 and 1 and keeps its tag and offset for word 4, dump word 4 the rest.
  // A strobe ends a stream that has not finished, because the dump writer then overwrites its words.
  assign stream_active = stream_state != STREAM_IDLE;
  assign stream_channel_done = stream_state == STREAM_STATUS;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stream_state <= STREAM_IDLE;
    end else if (epoch) begin
      stream_state <= STREAM_IDLE;
    end else begin
      case (stream_state)
        STREAM_IDLE: begin
          if (stream_start) begin
            stream_state <= STREAM_READ_SAT;
          end
        end
        STREAM_READ_SAT: stream_state <= STREAM_WAIT_SAT;
        STREAM_WAIT_SAT: stream_state <= STREAM_SAT_CODE;
        STREAM_SAT_CODE: begin
          if (stream_ready) begin
            stream_state <= STREAM_SAT_CARRIER;
          end
        end
        STREAM_SAT_CARRIER: begin
          if (stream_ready) begin
            stream_state <= STREAM_READ_TONE;
          end
        end
        STREAM_READ_TONE: stream_state <= STREAM_WAIT_TONE;
        STREAM_WAIT_TONE: stream_state <= STREAM_TONE_CODE;
        STREAM_TONE_CODE: begin
          if (stream_ready) begin
            stream_state <= STREAM_TONE_CARRIER;
          end
        end
        STREAM_TONE_CARRIER: begin
          if (stream_ready) begin
            stream_state <= STREAM_STATUS;
          end
        end
        STREAM_STATUS: begin
          if (stream_ready && last_channel) begin
            stream_state <= STREAM_IDLE;
          end else if (stream_ready) begin
            stream_state <= STREAM_READ_SAT;
          end
        end
        default: stream_state <= STREAM_IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (stream_state == STREAM_SAT_CODE) begin
      tag_offset <= dump_read_data[15:0];
    end
  end

  always_comb begin
    stream_valid = 1'b1;
    stream_data = {dump_read_data[39:16], 8'd0};
    case (stream_state)
      STREAM_SAT_CODE, STREAM_TONE_CODE: stream_data = {dump_read_data[39:16], 8'd0};
      STREAM_SAT_CARRIER, STREAM_TONE_CARRIER: stream_data = {dump_read_data[63:40], 8'd0};
      STREAM_STATUS: stream_data = {tag_offset, dump_read_data[15:0]};
      default: stream_valid = 1'b0;
    endcase
  end

  assign stream_last = stream_state == STREAM_STATUS && last_channel;

  // DUMP READS
  always_comb begin
    dump_read = control.dump_read;
    dump_addr = 8'({control_channel, control.dump_word});
    if (stream_state == STREAM_READ_SAT) begin
      dump_read = 1'b1;
      dump_addr = 8'({channel, 3'd3});
    end else if (stream_state == STREAM_READ_TONE) begin
      dump_read = 1'b1;
      dump_addr = 8'({channel, 3'd4});
    end
  end

  // CHECKS
  // Registers, the reset synchronizer's among them, hold arbitrary values until the reset has acted,
  // so the checks arm at the first clock edge that finds the reset low and judge from the next one on.
  // The window flag serves only the checks.
  logic checks_armed = 1'b0;
  logic window_loaded;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_loaded <= 1'b0;
    end else if (|load) begin
      window_loaded <= 1'b1;
    end else if (window_active && step == '0) begin
      window_loaded <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst_n) begin
      assert (!((|load || window_loaded) && (control.carrier_load || control.code_load || control.config_load)))
        else $error("loop filter: a word of the channel changes in or after the cycle of its load");
    end
  end

endmodule
