// Result intake: header capture, two partitions packed per frame memory write, applied-bias correction.
module result_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch_strobe,
  input  logic [31:0] epoch_stamp,
  input  logic [15:0] epoch_number,
  input  logic [15:0] l1_count,
  input  logic [15:0] l2_count,
  input  logic [31:0] lambda_inv,
  input  logic [31:0] rls_r,
  output logic        epoch_pending,
  output logic [31:0] epoch_lambda_inv,
  output logic [31:0] epoch_rls_r,
  input  logic        job_start,
  input  logic        job_buffer,
  input  logic [31:0] result_data_0,
  input  logic [31:0] result_data_1,
  input  logic [31:0] result_data_2,
  input  logic [31:0] result_data_3,
  input  logic        result_valid_0,
  input  logic        result_valid_1,
  input  logic        result_valid_2,
  input  logic        result_valid_3,
  input  logic        result_last_0,
  input  logic        result_last_1,
  input  logic        result_last_2,
  input  logic        result_last_3,
  output logic        result_ready_0,
  output logic        result_ready_1,
  output logic        result_ready_2,
  output logic        result_ready_3,
  output logic        est_request,
  output logic [7:0]  est_addr,
  input  logic        est_grant,
  input  logic [63:0] est_read_q,
  output logic        frame_request,
  output logic [7:0]  frame_addr,
  output logic [63:0] frame_write_data,
  input  logic        frame_grant,
  output logic [5:0]  written_low,
  output logic [5:0]  written_high,
  output logic        busy,
  output logic        complete
);

  localparam logic [5:0] WORDS = 6'd35;

  // HEADER CAPTURE
  logic [15:0] header_epoch;
  logic [31:0] header_stamp;
  logic [15:0] header_l1;
  logic [15:0] header_l2;

  always_ff @(posedge clk) begin
    if (epoch_strobe) begin
      header_epoch <= epoch_number;
      header_stamp <= epoch_stamp;
      header_l1 <= l1_count;
      header_l2 <= l2_count;
      epoch_lambda_inv <= lambda_inv;
      epoch_rls_r <= rls_r;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pending <= 1'b0;
    end else if (epoch_strobe) begin
      epoch_pending <= 1'b1;
    end else if (job_start) begin
      epoch_pending <= 1'b0;
    end
  end

  // STATE
  logic        active;
  logic        buffer;
  logic [1:0]  header_count;
  logic        pair;          // 0: partitions 0 and 1, 1: partitions 2 and 3
  logic [5:0]  word_count;    // packed words taken in this pair
  logic [2:0]  channel;
  logic [2:0]  word;
  logic [31:0] low_data;
  logic [31:0] high_data;
  logic        low_full;
  logic        high_full;
  logic        low_ended;
  logic        high_ended;
  logic        low_sent;
  logic        high_sent;
  logic        low_fixed;
  logic        high_fixed;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_high1;
  logic        read_high2;

  // ARRIVALS
  logic        low_take;
  logic        high_take;
  logic [31:0] low_in;
  logic [31:0] high_in;
  logic        low_in_last;
  logic        high_in_last;

  assign low_take = (result_valid_0 && result_ready_0) || (result_valid_2 && result_ready_2);
  assign high_take = (result_valid_1 && result_ready_1) || (result_valid_3 && result_ready_3);
  assign low_in = result_ready_2 ? result_data_2 : result_data_0;
  assign high_in = result_ready_3 ? result_data_3 : result_data_1;
  assign low_in_last = result_ready_2 ? result_last_2 : result_last_0;
  assign high_in_last = result_ready_3 ? result_last_3 : result_last_1;

  // PACKED WORD
  logic       header_phase;
  logic       low_present;
  logic       high_present;
  logic       pair_ended;
  logic       needs_fix;
  logic       packed_ready;
  logic       in_range;
  logic       pop;
  logic       pair_advance;
  logic       finish;
  logic       read_low_first;
  logic [5:0] estimate_low;
  logic [5:0] estimate_high;

  assign header_phase = active && header_count != 2'd2;
  assign low_present = low_full || low_ended;
  assign high_present = high_full || high_ended;
  assign pair_ended = low_ended && high_ended && !low_full && !high_full;
  assign needs_fix = word < 3'd2;
  assign packed_ready = active && !header_phase && low_present && high_present && !pair_ended
                        && (!needs_fix || (low_fixed && high_fixed));
  assign in_range = word_count < WORDS;
  assign pop = packed_ready && (frame_grant || !in_range);
  assign pair_advance = active && !header_phase && pair_ended && !pair;
  assign finish = active && !header_phase && pair_ended && pair;

  // Words 0 and 1 of a channel lose the estimate that was applied during the epoch, read before the
  // estimator can write it back.
  assign estimate_low = (pair ? 6'd28 : 6'd0) + {2'd0, channel, word[0]};
  assign estimate_high = estimate_low + 6'd14;
  assign read_low_first = low_present && !low_sent;
  assign est_request = active && !header_phase && !pair_ended && needs_fix
                       && ((low_present && !low_sent) || (high_present && !high_sent));
  assign est_addr = {read_low_first ? estimate_low : estimate_high, 2'b00};

  // FRAME WRITES
  always_comb begin
    frame_request = header_phase || (packed_ready && in_range);
    if (header_phase) begin
      frame_addr = {buffer, 6'd0, header_count[0]};
      frame_write_data = header_count[0] ? {16'd0, 16'd800, header_l2, header_l1}
                                         : {header_stamp, header_epoch, 16'h3CA5};
    end else begin
      frame_addr = {buffer, (pair ? 7'd37 : 7'd2) + {1'b0, word_count}};
      frame_write_data = {high_data, low_data};
    end
  end

  // NEXT STATE FOR READY
  logic active_next;
  logic pair_next;
  logic low_full_next;
  logic high_full_next;
  logic low_ended_next;
  logic high_ended_next;

  always_comb begin
    active_next = job_start || (active && !finish);
    pair_next = !job_start && (pair || pair_advance);
    low_full_next = low_take || (low_full && !pop);
    high_full_next = high_take || (high_full && !pop);
    low_ended_next = !job_start && !pair_advance && (low_ended || (low_take && low_in_last));
    high_ended_next = !job_start && !pair_advance && (high_ended || (high_take && high_in_last));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready_0 <= 1'b0;
      result_ready_1 <= 1'b0;
      result_ready_2 <= 1'b0;
      result_ready_3 <= 1'b0;
    end else begin
      result_ready_0 <= active_next && !pair_next && !low_full_next && !low_ended_next;
      result_ready_1 <= active_next && !pair_next && !high_full_next && !high_ended_next;
      result_ready_2 <= active_next && pair_next && !low_full_next && !low_ended_next;
      result_ready_3 <= active_next && pair_next && !high_full_next && !high_ended_next;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      buffer <= 1'b0;
      header_count <= '0;
      pair <= 1'b0;
      word_count <= '0;
      channel <= '0;
      word <= '0;
      low_full <= 1'b0;
      high_full <= 1'b0;
      low_ended <= 1'b0;
      high_ended <= 1'b0;
      low_sent <= 1'b0;
      high_sent <= 1'b0;
      low_fixed <= 1'b0;
      high_fixed <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_high1 <= 1'b0;
      read_high2 <= 1'b0;
      written_low <= '0;
      written_high <= '0;
      complete <= 1'b0;
    end else begin
      active <= active_next;
      pair <= pair_next;
      low_full <= low_full_next;
      high_full <= high_full_next;
      low_ended <= low_ended_next;
      high_ended <= high_ended_next;

      // correction reads
      read_stage1 <= est_request && est_grant;
      read_high1 <= !read_low_first;
      read_stage2 <= read_stage1;
      read_high2 <= read_high1;
      if (est_request && est_grant) begin
        if (read_low_first) begin
          low_sent <= 1'b1;
        end else begin
          high_sent <= 1'b1;
        end
      end
      if (read_stage2) begin
        if (read_high2) begin
          high_fixed <= 1'b1;
        end else begin
          low_fixed <= 1'b1;
        end
      end

      if (header_phase && frame_grant) begin
        header_count <= header_count + 2'd1;
      end

      if (pop) begin
        low_sent <= 1'b0;
        high_sent <= 1'b0;
        low_fixed <= 1'b0;
        high_fixed <= 1'b0;
        if (in_range) begin
          word_count <= word_count + 6'd1;
          if (pair) begin
            written_high <= written_high + 6'd1;
          end else begin
            written_low <= written_low + 6'd1;
          end
        end
        if (word == 3'd4) begin
          word <= '0;
          channel <= channel + 3'd1;
        end else begin
          word <= word + 3'd1;
        end
      end

      // A pair that ends early is marked complete, so the estimator never waits for a missing word.
      if (pair_advance) begin
        word_count <= '0;
        channel <= '0;
        word <= '0;
        written_low <= WORDS;
      end
      if (finish) begin
        written_high <= WORDS;
        complete <= 1'b1;
      end

      if (job_start) begin
        buffer <= job_buffer;
        header_count <= '0;
        word_count <= '0;
        channel <= '0;
        word <= '0;
        low_sent <= 1'b0;
        high_sent <= 1'b0;
        low_fixed <= 1'b0;
        high_fixed <= 1'b0;
        written_low <= '0;
        written_high <= '0;
        complete <= 1'b0;
      end
    end
  end

  assign busy = active;

  // DATA
  // Word 0 is a code phase and is corrected modulo the code, word 1 a carrier phase modulo 2**32.
  logic        code_phase;
  logic [31:0] low_difference;
  logic [31:0] high_difference;

  assign code_phase = word == 3'd0;

  carry_select_subtractor u_low_subtractor (
    .minuend    (low_data),
    .subtrahend (est_read_q[31:0]),
    .code_phase (code_phase),
    .difference (low_difference)
  );

  carry_select_subtractor u_high_subtractor (
    .minuend    (high_data),
    .subtrahend (est_read_q[31:0]),
    .code_phase (code_phase),
    .difference (high_difference)
  );

  always_ff @(posedge clk) begin
    if (low_take) begin
      low_data <= low_in;
    end else if (read_stage2 && !read_high2) begin
      low_data <= low_difference;
    end else if (pop && low_ended) begin
      low_data <= '0;
    end
    if (high_take) begin
      high_data <= high_in;
    end else if (read_stage2 && read_high2) begin
      high_data <= high_difference;
    end else if (pop && high_ended) begin
      high_data <= '0;
    end
  end

endmodule
