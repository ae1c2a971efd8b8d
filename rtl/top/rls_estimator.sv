// Time-shared recursive least squares update of the 56 bias estimates and their initialization.
module rls_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lambda_inv,
  input  logic [31:0] rls_r,
  input  logic [31:0] p_init,
  input  logic        job_start,
  input  logic        job_copy,     // pass the estimates through unchanged
  input  logic        job_buffer,
  input  logic [5:0]  written_low,
  input  logic [5:0]  written_high,
  output logic        est_request,
  output logic        est_write,
  output logic [7:0]  est_addr,
  output logic [63:0] est_write_data,
  input  logic [63:0] est_read_q,
  output logic        frame_request,
  output logic        frame_write,
  output logic [7:0]  frame_addr,
  output logic [63:0] frame_write_data,
  input  logic [63:0] frame_read_q,
  output logic        init_done,
  output logic        busy,
  output logic        finished,
  output logic [4:0]  pairs_written
);

  localparam logic [5:0] LAST_STEP = 6'd40;
  localparam logic [5:0] ESTIMATES = 6'd56;

  localparam logic [3:0] TAG_NONE  = 4'd0;
  localparam logic [3:0] TAG_LOW   = 4'd1;
  localparam logic [3:0] TAG_Q00   = 4'd2;
  localparam logic [3:0] TAG_Q01   = 4'd3;
  localparam logic [3:0] TAG_Q11   = 4'd4;
  localparam logic [3:0] TAG_K0    = 4'd5;
  localparam logic [3:0] TAG_K1    = 4'd6;
  localparam logic [3:0] TAG_BIAS  = 4'd7;
  localparam logic [3:0] TAG_DRIFT = 4'd8;
  localparam logic [3:0] TAG_P00   = 4'd9;
  localparam logic [3:0] TAG_P01   = 4'd10;
  localparam logic [3:0] TAG_P11   = 4'd11;
  localparam logic [3:0] TAG_CODE_BIAS = 4'd12;

  // INITIALIZATION
  logic       init_active;
  logic [5:0] init_estimate;
  logic [1:0] init_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_estimate <= '0;
      init_word <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      if (init_word == 2'd2) begin
        init_word <= '0;
        init_estimate <= init_estimate + 6'd1;
        if (init_estimate == ESTIMATES - 6'd1) begin
          init_active <= 1'b0;
          init_done <= 1'b1;
        end
      end else begin
        init_word <= init_word + 2'd1;
      end
    end
  end

  function automatic logic at_step(input logic valid, input logic [5:0] current, input int number);
    return valid && current == 6'(number);
  endfunction

  // DATAPATH REGISTERS
  logic signed [33:0] x00;          // P00 + 2 P01 + P11
  logic signed [32:0] x01;          // P01 + P11
  logic signed [31:0] p11;
  logic signed [31:0] measurement;  // z, then the error z - bp
  logic signed [31:0] bias;         // bp, then the new b
  logic signed [31:0] drift;
  logic               bias_carry;   // carry out of b + d
  logic               error_borrow; // z below bp
  logic signed [31:0] bias_even;
  logic signed [31:0] q00;
  logic        [31:0] q00_positive;  // max(q00, 0) for the divisor
  logic signed [31:0] q01;
  logic signed [31:0] q11;
  logic        [32:0] divisor;
  logic signed [17:0] gain0;
  logic signed [17:0] gain1;
  logic signed [17:0] gain0_negative;
  logic signed [17:0] gain1_negative;

  // SEQUENCER
  // Two estimates overlap: the front one runs steps 0 to 40 while the back one finishes its last
  // updates and write-backs in steps 0 to 8 of the next round.
  logic       active;
  logic       copy;
  logic       buffer;
  logic [5:0] step;

  logic [5:0] next_estimate;
  logic       next_kind;
  logic [2:0] next_channel;
  logic [1:0] next_part;
  logic [5:0] next_word;

  logic       front_valid;
  logic [5:0] front_estimate;
  logic [6:0] front_measurement_addr;
  logic       front_half;
  logic       back_valid;
  logic [5:0] back_estimate;

  logic       round_end;
  logic       available;
  logic [5:0] written;

  assign round_end = active && step == LAST_STEP;
  assign written = next_part[1] ? written_high : written_low;
  assign available = next_estimate != ESTIMATES && written > next_word;

  // Next state of the round, so that the step decodes below can be registered a cycle ahead.
  logic [5:0] step_next;
  logic       copy_next;
  logic       front_valid_next;
  logic       back_valid_next;
  logic [5:0] back_estimate_next;

  always_comb begin
    step_next = step;
    copy_next = copy;
    front_valid_next = front_valid;
    back_valid_next = back_valid;
    back_estimate_next = back_estimate;
    if (job_start) begin
      step_next = LAST_STEP;
      copy_next = job_copy;
      front_valid_next = 1'b0;
      back_valid_next = 1'b0;
    end else if (active) begin
      step_next = round_end ? 6'd0 : step + 6'd1;
      if (round_end) begin
        front_valid_next = available;
        back_valid_next = front_valid;
        back_estimate_next = front_estimate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      copy <= 1'b0;
      buffer <= 1'b0;
      step <= '0;
      next_estimate <= '0;
      next_kind <= 1'b0;
      next_channel <= '0;
      next_part <= '0;
      next_word <= '0;
      front_valid <= 1'b0;
      front_estimate <= '0;
      front_measurement_addr <= '0;
      front_half <= 1'b0;
      back_valid <= 1'b0;
      back_estimate <= '0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      step <= step_next;
      copy <= copy_next;
      front_valid <= front_valid_next;
      back_valid <= back_valid_next;
      back_estimate <= back_estimate_next;

      if (job_start) begin
        active <= 1'b1;
        buffer <= job_buffer;
        next_estimate <= '0;
        next_kind <= 1'b0;
        next_channel <= '0;
        next_part <= '0;
        next_word <= 6'd2;
      end else if (active) begin
        // round change
        if (round_end && available) begin
          front_estimate <= next_estimate;
          front_measurement_addr <= (next_part[1] ? 7'd37 : 7'd2) + {1'b0, next_word};
          front_half <= next_part[0];
          next_estimate <= next_estimate + 6'd1;
          next_kind <= !next_kind;
          if (!next_kind) begin
            next_word <= next_word + 6'd1;
          end else if (next_channel == 3'd6) begin
            next_channel <= '0;
            next_part <= next_part + 2'd1;
            next_word <= 6'd2;
          end else begin
            next_channel <= next_channel + 3'd1;
            next_word <= next_word + 6'd4;
          end
        end

        // end of the pass once the last back estimate is written
        if (step == 6'd9 && !front_valid && next_estimate == ESTIMATES) begin
          active <= 1'b0;
          finished <= 1'b1;
        end
      end
    end
  end

  assign busy = active;

  // STEP DECODES
  // The selects and load enables of the datapath are decoded from the next state and registered, so
  // that the wide operand and load multiplexers are driven straight from flops.
  localparam int A_LAMBDA_LOW = 0;
  localparam int A_LAMBDA_HIGH = 1;
  localparam int A_INVERSE = 2;
  localparam int A_GAIN0 = 3;
  localparam int A_GAIN1 = 4;
  localparam int A_GAIN0_NEGATIVE = 5;
  localparam int A_GAIN1_NEGATIVE = 6;
  localparam int B_X00 = 0;
  localparam int B_X01 = 1;
  localparam int B_P11 = 2;
  localparam int B_Q00 = 3;
  localparam int B_Q01 = 4;
  localparam int B_MEASUREMENT = 5;
  localparam int ADDEND_Q00 = 0;
  localparam int ADDEND_Q01 = 1;

  logic       load_pair;            // front step 2
  logic       load_sum;             // front step 3
  logic       load_bias;            // front step 5
  logic       wrap_bias;            // front step 6, group delay
  logic       load_error;           // front step 7
  logic       wrap_error;           // front step 8, group delay
  logic       load_divisor;         // front step 15
  logic       keep_even;            // back step 4, even estimate
  logic [6:0] select_a;
  logic [5:0] select_b;
  logic [1:0] select_addend;
  logic [3:0] issue_tag;

  logic [6:0] select_a_next;
  logic [5:0] select_b_next;
  logic [1:0] select_addend_next;
  logic [3:0] issue_tag_next;

  function automatic logic at_next(input logic valid, input int number);
    return valid && step_next == 6'(number);
  endfunction

  // The P updates add q * 2**16 + 65535 to -k * q, which gives q - ((k * q) >>> 16) above bit 16.
  always_comb begin
    select_a_next = '0;
    select_b_next = '0;
    select_addend_next = '0;
    issue_tag_next = TAG_NONE;
    if (front_valid_next) begin
      case (step_next)
        6'd4: begin
          select_a_next[A_LAMBDA_LOW] = 1'b1;
          select_b_next[B_X00] = 1'b1;
          issue_tag_next = TAG_LOW;
        end
        6'd5: begin
          select_a_next[A_LAMBDA_LOW] = 1'b1;
          select_b_next[B_X01] = 1'b1;
          issue_tag_next = TAG_LOW;
        end
        6'd6: begin
          select_a_next[A_LAMBDA_LOW] = 1'b1;
          select_b_next[B_P11] = 1'b1;
          issue_tag_next = TAG_LOW;
        end
        6'd9: begin
          select_a_next[A_LAMBDA_HIGH] = 1'b1;
          select_b_next[B_X00] = 1'b1;
          issue_tag_next = TAG_Q00;
        end
        6'd10: begin
          select_a_next[A_LAMBDA_HIGH] = 1'b1;
          select_b_next[B_X01] = 1'b1;
          issue_tag_next = TAG_Q01;
        end
        6'd11: begin
          select_a_next[A_LAMBDA_HIGH] = 1'b1;
          select_b_next[B_P11] = 1'b1;
          issue_tag_next = TAG_Q11;
        end
        6'd33: begin
          select_a_next[A_INVERSE] = 1'b1;
          select_b_next[B_Q00] = 1'b1;
          issue_tag_next = TAG_K0;
        end
        6'd34: begin
          select_a_next[A_INVERSE] = 1'b1;
          select_b_next[B_Q01] = 1'b1;
          issue_tag_next = TAG_K1;
        end
        6'd39: begin
          select_a_next[A_GAIN0] = 1'b1;
          select_b_next[B_MEASUREMENT] = 1'b1;
          issue_tag_next = copy_next ? TAG_NONE : (front_estimate[0] ? TAG_BIAS : TAG_CODE_BIAS);
        end
        6'd40: begin
          select_a_next[A_GAIN1] = 1'b1;
          select_b_next[B_MEASUREMENT] = 1'b1;
          issue_tag_next = copy_next ? TAG_NONE : TAG_DRIFT;
        end
        default: begin
        end
      endcase
    end
    if (back_valid_next) begin
      case (step_next)
        6'd0: begin
          select_a_next[A_GAIN0_NEGATIVE] = 1'b1;
          select_b_next[B_Q00] = 1'b1;
          select_addend_next[ADDEND_Q00] = 1'b1;
          issue_tag_next = TAG_P00;
        end
        6'd1: begin
          select_a_next[A_GAIN0_NEGATIVE] = 1'b1;
          select_b_next[B_Q01] = 1'b1;
          select_addend_next[ADDEND_Q01] = 1'b1;
          issue_tag_next = TAG_P01;
        end
        6'd2: begin
          select_a_next[A_GAIN1_NEGATIVE] = 1'b1;
          select_b_next[B_Q01] = 1'b1;
          issue_tag_next = TAG_P11;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pair <= 1'b0;
      load_sum <= 1'b0;
      load_bias <= 1'b0;
      wrap_bias <= 1'b0;
      load_error <= 1'b0;
      wrap_error <= 1'b0;
      load_divisor <= 1'b0;
      keep_even <= 1'b0;
      select_a <= '0;
      select_b <= '0;
      select_addend <= '0;
      issue_tag <= TAG_NONE;
    end else begin
      load_pair <= at_next(front_valid_next, 2);
      load_sum <= at_next(front_valid_next, 3);
      load_bias <= at_next(front_valid_next, 5);
      wrap_bias <= at_next(front_valid_next, 6) && !front_estimate[0] && !copy_next;
      load_error <= at_next(front_valid_next, 7);
      wrap_error <= at_next(front_valid_next, 8) && !front_estimate[0];
      load_divisor <= at_next(front_valid_next, 15);
      keep_even <= at_next(back_valid_next, 4) && !back_estimate_next[0];
      select_a <= select_a_next;
      select_b <= select_b_next;
      select_addend <= select_addend_next;
      issue_tag <= issue_tag_next;
    end
  end

  // MEMORY REQUESTS
  logic back_update;
  assign back_update = back_valid && !copy;

  always_comb begin
    est_request = 1'b0;
    est_write = 1'b0;
    est_addr = '0;
    est_write_data = '0;
    if (init_active) begin
      est_request = 1'b1;
      est_write = 1'b1;
      est_addr = {init_estimate, init_word};
      est_write_data = (init_word == 2'd0) ? 64'd0 : {32'd0, p_init};
    end else if (at_step(front_valid, step, 0)) begin
      est_request = 1'b1;
      est_addr = {front_estimate, 2'd1};
    end else if (at_step(front_valid, step, 1)) begin
      est_request = 1'b1;
      est_addr = {front_estimate, 2'd2};
    end else if (at_step(front_valid, step, 3)) begin
      est_request = 1'b1;
      est_addr = {front_estimate, 2'd0};
    end else if (at_step(back_update, step, 5)) begin
      est_request = 1'b1;
      est_write = 1'b1;
      est_addr = {back_estimate, 2'd0};
      est_write_data = {drift, bias};
    end else if (at_step(back_update, step, 7)) begin
      est_request = 1'b1;
      est_write = 1'b1;
      est_addr = {back_estimate, 2'd1};
      est_write_data = {q01, q00};
    end else if (at_step(back_update, step, 8)) begin
      est_request = 1'b1;
      est_write = 1'b1;
      est_addr = {back_estimate, 2'd2};
      est_write_data = {32'd0, q11};
    end
  end

  // The new estimates go to the end of the frame two at a time, the even one waiting in a register.
  always_comb begin
    frame_request = 1'b0;
    frame_write = 1'b0;
    frame_addr = '0;
    frame_write_data = {bias, bias_even};
    if (at_step(front_valid, step, 0)) begin
      frame_request = 1'b1;
      frame_addr = {buffer, front_measurement_addr};
    end else if (at_step(back_valid, step, 4) && back_estimate[0]) begin
      frame_request = 1'b1;
      frame_write = 1'b1;
      frame_addr = {buffer, 7'd72 + {2'd0, back_estimate[5:1]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_written <= '0;
    end else if (job_start) begin
      pairs_written <= '0;
    end else if (at_step(back_valid, step, 4) && back_estimate[0]) begin
      pairs_written <= pairs_written + 5'd1;
    end
  end

  // STATE LOAD
  logic signed [31:0] read_low;
  logic signed [31:0] read_high;
  assign read_low = est_read_q[31:0];
  assign read_high = est_read_q[63:32];

  // STATE ADDERS
  // The wide sums of the state are carry-select adders of a 4-bit block and five 6-bit blocks. The blocks
  // are kept apart in synthesis, or mapping joins them into one ripple chain that misses the period.
  localparam int ADD_X00_FIRST = 0;
  localparam int ADD_X00 = 1;
  localparam int ADD_X01 = 2;
  localparam int ADD_BIAS = 3;
  localparam int ADD_ERROR = 4;
  localparam int ADD_DIVISOR = 5;
  localparam int ADDERS = 6;
  localparam int ADD_BLOCKS = 6;
  localparam int ADD_BLOCK_WIDTH = 6;
  localparam int ADD_FIRST_WIDTH = 34 - (ADD_BLOCKS - 1) * ADD_BLOCK_WIDTH;

  logic [31:0] noise;
  logic [33:0] add_left [ADDERS];
  logic [33:0] add_right [ADDERS];
  logic        add_carry [ADDERS];
  logic [33:0] add_sum [ADDERS];
  logic        add_block_carry;
  logic [ADD_BLOCK_WIDTH - 1:0] add_left_block;
  logic [ADD_BLOCK_WIDTH - 1:0] add_right_block;
  (* keep *) logic [ADD_FIRST_WIDTH:0] add_first [ADDERS];
  (* keep *) logic [ADD_BLOCK_WIDTH:0] add_block_zero [ADDERS][1:ADD_BLOCKS - 1];
  (* keep *) logic [ADD_BLOCK_WIDTH:0] add_block_one [ADDERS][1:ADD_BLOCKS - 1];

  always_comb begin
    add_left[ADD_X00_FIRST] = {{2{read_low[31]}}, read_low};
    add_right[ADD_X00_FIRST] = {read_high[31], read_high, 1'b0};
    add_carry[ADD_X00_FIRST] = 1'b0;
    add_left[ADD_X00] = x00;
    add_right[ADD_X00] = {{2{read_low[31]}}, read_low};
    add_carry[ADD_X00] = 1'b0;
    add_left[ADD_X01] = {x01[32], x01};
    add_right[ADD_X01] = {{2{read_low[31]}}, read_low};
    add_carry[ADD_X01] = 1'b0;
    add_left[ADD_BIAS] = {2'b00, read_low};
    add_right[ADD_BIAS] = {2'b00, read_high};
    add_carry[ADD_BIAS] = 1'b0;
    add_left[ADD_ERROR] = {2'b00, measurement};
    add_right[ADD_ERROR] = {2'b00, ~bias};
    add_carry[ADD_ERROR] = 1'b1;
    add_left[ADD_DIVISOR] = {2'b00, q00_positive};
    add_right[ADD_DIVISOR] = {2'b00, noise};
    add_carry[ADD_DIVISOR] = 1'b0;
    for (int adder = 0; adder < ADDERS; adder++) begin
      add_first[adder] = {1'b0, add_left[adder][ADD_FIRST_WIDTH - 1:0]}
                         + {1'b0, add_right[adder][ADD_FIRST_WIDTH - 1:0]}
                         + (ADD_FIRST_WIDTH + 1)'(add_carry[adder]);
      add_sum[adder][ADD_FIRST_WIDTH - 1:0] = add_first[adder][ADD_FIRST_WIDTH - 1:0];
      add_block_carry = add_first[adder][ADD_FIRST_WIDTH];
      for (int block = 1; block < ADD_BLOCKS; block++) begin
        int low;
        low = ADD_FIRST_WIDTH + (block - 1) * ADD_BLOCK_WIDTH;
        add_left_block = add_left[adder][low +: ADD_BLOCK_WIDTH];
        add_right_block = add_right[adder][low +: ADD_BLOCK_WIDTH];
        add_block_zero[adder][block] = {1'b0, add_left_block} + {1'b0, add_right_block};
        add_block_one[adder][block] = (ADD_BLOCK_WIDTH + 1)'(({1'b0, add_left_block, 1'b1}
                                                             + {1'b0, add_right_block, 1'b1}) >> 1);
        add_sum[adder][low +: ADD_BLOCK_WIDTH] = add_block_carry ? add_block_one[adder][block][ADD_BLOCK_WIDTH - 1:0]
                                                                 : add_block_zero[adder][block][ADD_BLOCK_WIDTH - 1:0];
        add_block_carry = add_block_carry ? add_block_one[adder][block][ADD_BLOCK_WIDTH]
                                          : add_block_zero[adder][block][ADD_BLOCK_WIDTH];
      end
    end
  end

  // CODE MODULUS
  // Group delays are code phases modulo C = 511 * 2**23, which is 2**32 less one chip. A sum is brought
  // back into range by one step of its chip field (bits 31:23): subtracting C adds one there, modulo
  // 2**32, and adding C takes one off. bp and the error take their step in the cycle after their adder,
  // which keeps it off the adder paths.
  function automatic logic [31:0] chip_step(input logic [31:0] word, input logic subtract_code,
                                            input logic add_code);
    chip_step = {word[31:23] + {{8{add_code}}, subtract_code || add_code}, word[22:0]};
  endfunction

  // bp = b + d
  logic bias_over;
  logic bias_under;

  assign bias_over = !drift[31] && (bias_carry || &bias[31:23]);
  assign bias_under = drift[31] && !bias_carry;

  // err = ws(z - bp), C/2 = 0x7FC00000
  logic error_over;
  logic error_under;

  assign error_over = !error_borrow && (measurement[31] || &measurement[30:22]);
  assign error_under = error_borrow && (!measurement[31] || measurement[30:22] == 9'd0);

  always_ff @(posedge clk) begin
    if (load_pair) begin
      x00 <= add_sum[ADD_X00_FIRST];
      x01 <= {read_high[31], read_high};
      measurement <= front_half ? frame_read_q[63:32] : frame_read_q[31:0];
    end
    if (load_sum) begin
      x00 <= add_sum[ADD_X00];
      x01 <= add_sum[ADD_X01][32:0];
      p11 <= read_low;
    end
    if (load_error) begin
      measurement <= add_sum[ADD_ERROR][31:0];
      error_borrow <= !add_sum[ADD_ERROR][32];
    end
    if (wrap_error) begin
      measurement <= chip_step(measurement, error_over, error_under);
    end
    if (keep_even) begin
      bias_even <= bias;
    end
  end

  // S = max(q00, 0) + max(RLS_R, 65536)
  always_ff @(posedge clk) begin
    noise <= (rls_r < 32'd65536) ? 32'd65536 : rls_r;
  end

  always_ff @(posedge clk) begin
    if (load_divisor) begin
      divisor <= add_sum[ADD_DIVISOR][32:0];
    end
  end

  // DIVIDER
  logic [16:0] inverse;
  logic        divide_start;
  logic        divide_step;

  // Registered one step ahead, to keep the step decode out of the divider loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      divide_step <= 1'b0;
    end else begin
      divide_start <= at_step(front_valid, step, 14);
      divide_step <= front_valid && step >= 6'd15 && step <= 6'd31;
    end
  end

  rls_divider u_divider (
    .clk      (clk),
    .start    (divide_start),
    .step     (divide_step),
    .divisor  (divisor),
    .quotient (inverse)
  );

  // MULTIPLIER ISSUE
  // A product is ready five cycles after its issue. The upper lambda products take the lower ones
  // straight from the product register as their addend, and the updates of b, d and P fold their
  // addition into the multiplier the same way.
  logic signed [17:0] lambda_low;
  logic signed [17:0] lambda_high;
  logic signed [17:0] mul_a;
  logic signed [33:0] mul_b;
  logic signed [47:0] mul_addend;
  logic signed [51:0] product;
  logic        [3:0]  product_tag;
  logic signed [47:0] low_part;

  // LAMBDA_INV is split in two 16-bit halves, so every register value is multiplied exactly.
  assign lambda_low = {2'b00, lambda_inv[15:0]};
  assign lambda_high = {2'b00, lambda_inv[31:16]};
  assign low_part = {{12{product[51]}}, product[51:16]};

  assign mul_a = ({18{select_a[A_LAMBDA_LOW]}} & lambda_low)
               | ({18{select_a[A_LAMBDA_HIGH]}} & lambda_high)
               | ({18{select_a[A_INVERSE]}} & {1'b0, inverse})
               | ({18{select_a[A_GAIN0]}} & gain0)
               | ({18{select_a[A_GAIN1]}} & gain1)
               | ({18{select_a[A_GAIN0_NEGATIVE]}} & gain0_negative)
               | ({18{select_a[A_GAIN1_NEGATIVE]}} & gain1_negative);

  assign mul_b = ({34{select_b[B_X00]}} & x00)
               | ({34{select_b[B_X01]}} & {x01[32], x01})
               | ({34{select_b[B_P11]}} & {{2{p11[31]}}, p11})
               | ({34{select_b[B_Q00]}} & {{2{q00[31]}}, q00})
               | ({34{select_b[B_Q01]}} & {{2{q01[31]}}, q01})
               | ({34{select_b[B_MEASUREMENT]}} & {{2{measurement[31]}}, measurement});

  // The low part, bias, drift and q11 addends are selected by the select_a bit that always comes with
  // them. Own select flops would equal those bits, and synthesis would merge them away.
  assign mul_addend = ({48{select_a[A_LAMBDA_HIGH]}} & low_part)
                    | ({48{select_a[A_GAIN0]}} & {bias, 16'd0})
                    | ({48{select_a[A_GAIN1]}} & {drift, 16'd0})
                    | ({48{select_addend[ADDEND_Q00]}} & {q00, 16'hFFFF})
                    | ({48{select_addend[ADDEND_Q01]}} & {q01, 16'hFFFF})
                    | ({48{select_a[A_GAIN1_NEGATIVE]}} & {q11, 16'hFFFF});

  rls_multiplier u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .a           (mul_a),
    .b           (mul_b),
    .addend      (mul_addend),
    .tag         (issue_tag),
    .product     (product),
    .product_tag (product_tag)
  );

  // RESULT STAGE
  // A new group delay. The multiplier adds bp as a signed word, so bit 31 of bp, still in the
  // bias register, gives bits 33:32 of the true sum, which lies between -C/2 and 3C/2.
  logic [1:0]  new_bias_top;
  logic        new_bias_code;
  logic        new_bias_over;
  logic        new_bias_under;

  assign new_bias_top = product[49:48] + {1'b0, bias[31]};
  assign new_bias_code = product_tag == TAG_CODE_BIAS;
  assign new_bias_under = new_bias_code && new_bias_top[1];
  assign new_bias_over = new_bias_code && !new_bias_top[1] && (new_bias_top[0] || &product[47:39]);

  // The step of bp and every new b share one input of the bias register, which keeps the path from
  // the SRAM read through the adder of b + d to a two-way select.
  logic [31:0] bias_stepped;

  assign bias_stepped = chip_step(wrap_bias ? bias : product[47:16],
                                  wrap_bias ? bias_over : new_bias_over,
                                  wrap_bias ? bias_under : new_bias_under);

  logic signed [35:0] shifted;
  logic signed [31:0] saturated_full;
  logic signed [31:0] saturated_shifted;
  logic signed [17:0] clamped;

  assign shifted = product[51:16];

  always_comb begin
    if (product[51:31] == {21{product[51]}}) begin
      saturated_full = product[31:0];
    end else begin
      saturated_full = product[51] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end
    if (product[51:47] == {5{product[51]}}) begin
      saturated_shifted = product[47:16];
    end else begin
      saturated_shifted = product[51] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end
    if (shifted > 36'sd65536) begin
      clamped = 18'sd65536;
    end else if (shifted < -36'sd65536) begin
      clamped = -18'sd65536;
    end else begin
      clamped = shifted[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load_bias) begin
      bias <= copy ? read_low : add_sum[ADD_BIAS][31:0];
      bias_carry <= add_sum[ADD_BIAS][32];
      drift <= read_high;
    end
    if (wrap_bias) begin
      bias <= bias_stepped;
    end
    case (product_tag)
      TAG_Q00: begin
        q00 <= saturated_full;
        q00_positive <= product[51] ? 32'd0 : saturated_full;
      end
      TAG_Q01: q01 <= saturated_full;
      TAG_Q11: q11 <= saturated_full;
      TAG_K0: gain0 <= clamped;
      TAG_K1: gain1 <= clamped;
      TAG_BIAS, TAG_CODE_BIAS: bias <= bias_stepped;
      TAG_DRIFT: drift <= product[47:16];
      TAG_P00: q00 <= saturated_shifted;
      TAG_P01: q01 <= saturated_shifted;
      TAG_P11: q11 <= saturated_shifted;
      default: begin
      end
    endcase
  end

  // The negated gains follow a cycle behind, which is in time because the P updates issue from the
  // next round on.
  always_ff @(posedge clk) begin
    gain0_negative <= -gain0;
    gain1_negative <= -gain1;
  end

endmodule
