// Tracking channel for a satellite and a calibration tone on one sample lane.
module trk_channel (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [7:0]   l1_data,
  input  logic         l1_valid,
  input  logic [7:0]   l2_data,
  input  logic         l2_valid,
  input  logic         epoch,
  input  logic         load,
  input  logic [31:0]  load_carrier_freq_sat,
  input  logic [31:0]  load_code_freq_sat,
  input  logic [31:0]  load_carrier_freq_tone,
  input  logic [31:0]  load_code_freq_tone,
  input  logic         load_lane,
  input  logic         dump_shift,
  input  logic [63:0]  dump_chain_in,  // head of the next channel
  output logic [63:0]  dump_head
);

  // CLOCK GATES
  // The loop words change once an epoch and the NCO phases only with a sample, so their registers take gated
  // clocks instead of load enables. The gates are also open during the core reset, so these registers are
  // clocked into their reset values even when the reset has no falling edge, as at power-up from time zero.
  logic       word_clk;
  logic       sample_clk;
  logic       in_reset;
  logic       lane;  // 1 selects L2
  logic       sample_valid;
  logic [7:0] sample_data;
  logic       valid_m;
  logic       epoch_m;
  logic       epoch_a;

  assign in_reset = ~core_rst_n;

  clock_gate u_gate_word (
    .clk         (core_clk),
    .enable      (load | in_reset),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  clock_gate u_gate_sample (
    .clk         (core_clk),
    .enable      (sample_valid | in_reset),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  // LANE SELECT
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane <= 1'b0;
    end else begin
      lane <= load_lane;
    end
  end

  assign sample_valid = lane ? l2_valid : l1_valid;
  assign sample_data = lane ? l2_data : l1_data;

  // CARRIER NCOS
  logic [11:0] angle_sat;
  logic [11:0] angle_tone;
  logic [23:0] carrier_phase_sat;
  logic [23:0] carrier_phase_tone;

  carrier_nco u_carrier_sat (
    .clk           (core_clk),
    .word_clk      (word_clk),
    .phase_clk     (sample_clk),
    .rst_n         (core_rst_n),
    .load_freq     (load_carrier_freq_sat),
    .angle         (angle_sat),
    .capture_phase (carrier_phase_sat)
  );

  carrier_nco u_carrier_tone (
    .clk           (core_clk),
    .word_clk      (word_clk),
    .phase_clk     (sample_clk),
    .rst_n         (core_rst_n),
    .load_freq     (load_carrier_freq_tone),
    .angle         (angle_tone),
    .capture_phase (carrier_phase_tone)
  );

  // SHARED CORDIC
  // Each sample starts the carriers of the sample three later, satellite first, then tone.
  logic        issue_valid;
  logic        issue_tone;
  logic [11:0] issue_angle;
  logic        carrier_valid;
  logic        carrier_tone;
  logic [7:0]  carrier_cosine;
  logic [7:0]  carrier_sine;

  angle_buffer u_angle_buffer (
    .clk         (core_clk),
    .sample_clk  (sample_clk),
    .rst_n       (core_rst_n),
    .advance     (sample_valid),
    .tone_turn   (valid_m),
    .angle_sat   (angle_sat),
    .angle_tone  (angle_tone),
    .issue_valid (issue_valid),
    .issue_tone  (issue_tone),
    .issue_angle (issue_angle)
  );

  cordic u_cordic (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (issue_valid),
    .in_tag    (issue_tone),
    .angle     (issue_angle),
    .out_valid (carrier_valid),
    .out_tag   (carrier_tone),
    .cosine    (carrier_cosine),
    .sine      (carrier_sine)
  );

  // CARRIER QUEUES
  logic [15:0] carrier_sat;
  logic [15:0] carrier_tone_value;

  carrier_queue u_queue_sat (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .push       (carrier_valid & ~carrier_tone),
    .push_value ({carrier_cosine, carrier_sine}),
    .pop        (sample_valid),
    .head       (carrier_sat)
  );

  carrier_queue u_queue_tone (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .push       (carrier_valid & carrier_tone),
    .push_value ({carrier_cosine, carrier_sine}),
    .pop        (valid_m),
    .head       (carrier_tone_value)
  );

  // CODE NCOS AND GENERATORS
  logic        half_step_sat;
  logic        half_step_tone;
  logic [13:0] code_nco_sat;
  logic [13:0] code_nco_tone;
  logic [9:0]  chip_phase_sat;
  logic [9:0]  chip_phase_tone;
  logic        early_sat;
  logic        prompt_sat;
  logic        late_sat;
  logic        early_tone;
  logic        prompt_tone;
  logic        late_tone;

  code_nco u_code_nco_sat (
    .word_clk    (word_clk),
    .phase_clk   (sample_clk),
    .rst_n       (core_rst_n),
    .load_freq   (load_code_freq_sat),
    .half_step   (half_step_sat),
    .phase_upper (code_nco_sat)
  );

  code_nco u_code_nco_tone (
    .word_clk    (word_clk),
    .phase_clk   (sample_clk),
    .rst_n       (core_rst_n),
    .load_freq   (load_code_freq_tone),
    .half_step   (half_step_tone),
    .phase_upper (code_nco_tone)
  );

  // The generators take the sample clock, so they are not clocked in the cycle after a sample or a word load, while
  // the carry of the code NCO settles on its two-cycle path.
  code_generator #(
    .FEEDBACK_TAP (4),
    .CHIP_TAP     (6)
  ) u_code_sat (
    .sample_clk (sample_clk),
    .rst_n      (core_rst_n),
    .half_step  (half_step_sat),
    .early      (early_sat),
    .prompt     (prompt_sat),
    .late       (late_sat),
    .chip_phase (chip_phase_sat)
  );

  code_generator #(
    .FEEDBACK_TAP (3),
    .CHIP_TAP     (8)
  ) u_code_tone (
    .sample_clk (sample_clk),
    .rst_n      (core_rst_n),
    .half_step  (half_step_tone),
    .early      (early_tone),
    .prompt     (prompt_tone),
    .late       (late_tone),
    .chip_phase (chip_phase_tone)
  );

  // MIXER STAGE
  // The mixer serves the satellite in the sample's cycle and the tone with the same sample in the next.
  logic [12:0] mix_i;
  logic [12:0] mix_q;
  logic        mix_tone;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_m <= 1'b0;
      epoch_m <= 1'b0;
      epoch_a <= 1'b0;
    end else begin
      valid_m <= sample_valid;
      epoch_m <= epoch;
      epoch_a <= epoch_m;
    end
  end

  mixer u_mixer (
    .clk          (core_clk),
    .sample_clk   (sample_clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .tone_turn    (valid_m),
    .sample       (sample_data),
    .carrier_sat  (carrier_sat),
    .carrier_tone (carrier_tone_value),
    .mix_i        (mix_i),
    .mix_q        (mix_q),
    .mix_tone     (mix_tone)
  );

  // ACCUMULATOR STAGE
  // The satellite sums are captured in the cycle after the strobe and the tone sums a cycle later, when the last
  // term of the ended epoch is in each bank.
  logic [95:0] sums_sat;
  logic [95:0] sums_tone;

  correlator u_correlator (
    .clk          (core_clk),
    .sample_clk   (sample_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .early_sat    (early_sat),
    .prompt_sat   (prompt_sat),
    .late_sat     (late_sat),
    .early_tone   (early_tone),
    .prompt_tone  (prompt_tone),
    .late_tone    (late_tone),
    .sample_valid (sample_valid),
    .tone_turn    (valid_m),
    .epoch        (epoch),
    .capture_sat  (epoch_m),
    .capture_tone (epoch_a),
    .mix_i        (mix_i),
    .mix_q        (mix_q),
    .mix_tone     (mix_tone),
    .sums_sat     (sums_sat),
    .sums_tone    (sums_tone)
  );

  // EPOCH CAPTURE
  // The phases are captured two cycles or more after the last sample, so the paths from the NCO registers have two
  // cycles. When a sample came in the cycle before the strobe, they are captured a cycle later, which the mixer's
  // tone tag marks. No sample can come in the strobe's cycle then, so the phases are the same.
  logic capture_phase;

  assign capture_phase = (epoch & ~valid_m) | (epoch_m & mix_tone);

  epoch_capture u_capture (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .epoch              (epoch),
    .capture_phase      (capture_phase),
    .capture_sat        (epoch_m),
    .capture_tone       (epoch_a),
    .shift              (dump_shift),
    .chain_in           (dump_chain_in),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .carrier_phase_sat  (carrier_phase_sat),
    .code_phase_sat     ({chip_phase_sat, code_nco_sat}),
    .carrier_phase_tone (carrier_phase_tone),
    .code_phase_tone    ({chip_phase_tone, code_nco_tone}),
    .sums_sat           (sums_sat),
    .sums_tone          (sums_tone),
    .head               (dump_head)
  );

  // CHECKS
  // Registers, the reset synchronizer's among them, hold arbitrary values until the reset has acted,
  // so the checks arm at the first clock edge that finds the reset low and judge from the next one on.
  // The load history serves only the checks.
  logic       checks_armed = 1'b0;
  logic [2:0] load_history;  // bit i: a word load i + 1 cycles ago

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_history <= '0;
    end else begin
      load_history <= {load_history[1:0], load};
    end
  end

  // The paths from the NCO phase, frequency and triple registers to the phase, triple, generator and captured phase
  // registers are timed over two cycles. A sample a cycle after a sample or a word load, or a phase capture a cycle
  // after a sample, would take the sums a cycle early. The triple registers settle two cycles after a load, so a
  // phase capture needs three cycles from it.
  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst_n) begin
      assert (!(sample_valid && valid_m))
        else $error("channel: a sample in the cycle after a sample, while the datapath serves the tone");
      assert (!(sample_valid && load_history[0]))
        else $error("channel: a sample in the cycle after a word load");
      assert (!(capture_phase && valid_m))
        else $error("channel: a phase capture in the cycle after a sample");
      assert (!(capture_phase && |load_history))
        else $error("channel: a phase capture within three cycles after a word load");
    end
  end

endmodule
