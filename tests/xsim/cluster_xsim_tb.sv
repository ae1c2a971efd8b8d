`timescale 1ns/1ps
module cluster_xsim_tb;

  localparam real CORE_PERIOD = 7.299;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_LENGTH = 400.0;  // core_rst_n and ring_rst_n minimum low time
  localparam int  FIRST_EPOCH = 600;
  localparam int  SECOND_EPOCH = 2400;
  localparam int  BIAS_CYCLE = 1600;

  // PORTS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [7:0]  sample_l1_data = '0;
  logic        sample_l1_valid = 1'b0;
  logic [7:0]  sample_l2_data = '0;
  logic        sample_l2_valid = 1'b0;
  logic        sample_epoch = 1'b0;
  logic [31:0] result_data;
  logic        result_valid;
  logic        result_last;
  logic        result_ready = 1'b0;
  logic [31:0] bias_data = '0;
  logic [5:0]  bias_addr = '0;
  logic        bias_valid = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  trk_cluster dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .sample_l1_data  (sample_l1_data),
    .sample_l1_valid (sample_l1_valid),
    .sample_l2_data  (sample_l2_data),
    .sample_l2_valid (sample_l2_valid),
    .sample_epoch    (sample_epoch),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_ready    (result_ready),
    .bias_data       (bias_data),
    .bias_addr       (bias_addr),
    .bias_valid      (bias_valid),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `include "xsim_checks.svh"

  // CLOCKS
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #23.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // RESETS
  // The top hands the partition resets that are asserted at once and released two edges after the pin.
  logic       core_reset_pin = 1'b0;
  logic       ring_reset_pin = 1'b0;
  logic [1:0] core_reset_stages = 2'b00;
  logic [1:0] ring_reset_stages = 2'b00;

  always @(posedge core_clk or negedge core_reset_pin)
    if (!core_reset_pin)
      core_reset_stages <= 2'b00;
    else
      core_reset_stages <= #0.1 {core_reset_stages[0], 1'b1};

  always @(posedge ring_clk or negedge ring_reset_pin)
    if (!ring_reset_pin)
      ring_reset_stages <= 2'b00;
    else
      ring_reset_stages <= #0.1 {ring_reset_stages[0], 1'b1};

  assign core_rst_n = core_reset_stages[1];
  assign ring_rst_n = ring_reset_stages[1];

  // CORE CYCLES
  int cycle = -1;

  always @(posedge core_clk)
    if (core_rst_n === 1'b1)
      cycle <= cycle + 1;

  // SAMPLE BUSES AND EPOCHS
  // Lane reads come at least two cycles apart, about one in 2.28 cycles at 60 MHz.
  int lane1_gap = 0;
  int lane2_gap = 0;
  int lane1_reads = 0;
  int lane2_reads = 0;

  always @(posedge core_clk) begin
    if (cycle >= 8) begin
      lane1_gap = (lane1_gap == 0) ? ((lane1_reads % 4 == 3) ? 2 : 1) : lane1_gap - 1;
      lane2_gap = (lane2_gap == 0) ? ((lane2_reads % 4 == 1) ? 2 : 1) : lane2_gap - 1;
      if (lane1_gap == 0)
        lane1_reads = lane1_reads + 1;
      if (lane2_gap == 0)
        lane2_reads = lane2_reads + 1;
      sample_l1_valid <= #0.1 (lane1_gap == 0);
      sample_l1_data <= #0.1 8'(lane1_reads * 37);
      sample_l2_valid <= #0.1 (lane2_gap == 0);
      sample_l2_data <= #0.1 8'(lane2_reads * 91);
    end
    sample_epoch <= #0.1 (cycle + 1 == FIRST_EPOCH || cycle + 1 == SECOND_EPOCH);
    result_ready <= #0.1 (cycle % 5 != 3);
  end

  // BIAS WRITES
  always @(posedge core_clk) begin
    if (cycle + 1 >= BIAS_CYCLE && cycle + 1 < BIAS_CYCLE + 4) begin
      bias_valid <= #0.1 1'b1;
      bias_addr <= #0.1 {cycle[1], 2'b00, cycle[0]};
      bias_data <= #0.1 32'h1000_0000 + cycle;
    end else begin
      bias_valid <= #0.1 1'b0;
    end
  end

  // RESULT STREAM
  int result_words = 0;
  int result_frames = 0;

  always @(posedge core_clk) begin
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      result_words = result_words + 1;
      if (result_last === 1'b1)
        result_frames = result_frames + 1;
    end
  end

  // CHECKS
  always @(posedge core_clk or negedge core_clk or posedge ring_clk or negedge ring_clk) begin
    if (checking) begin
      check_signal("result_valid", result_valid, 1);
      check_signal("result_last", result_last, 1);
      check_signal("result_data", result_data, 32);
      check_signal("ring_out", ring_out, 1);
      check_signal("scan_out", scan_out, 2);
    end
  end

  // SEQUENCE
  int cycles = 4000;
  bit ring_done = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #(RESET_LENGTH);
    core_reset_pin = 1'b1;
    ring_reset_pin = 1'b1;
    checking = 1'b1;
    fork
      begin
        repeat (40) @(posedge ring_clk);
        ring_access("read of ID", {1'b1, 3'd0, 1'b0, 2'd0, 13'h200, 32'd0},
                    {1'b1, 3'd7, 1'b0, 2'd1, 13'h200, 32'h5443_0007});
        ring_access("read of channel 0 gains", {1'b1, 3'd0, 1'b0, 2'd0, 13'h008, 32'd0},
                    {1'b1, 3'd7, 1'b0, 2'd1, 13'h008, 32'h090E_0E08});
        ring_done = 1'b1;
      end
    join_none
    wait (cycle == cycles);
    if (!ring_done) begin
      failures = failures + 1;
      $display("XSIM ERROR: the ring accesses had not ended after %0d cycles", cycles);
    end
    $display("XSIM result stream: %0d words, %0d with result_last", result_words, result_frames);
    if (result_words != 2 * 5 * 7 || result_frames != 2) begin
      failures = failures + 1;
      $display("XSIM ERROR: two epochs should give 70 result words and 2 last words");
    end
    finish(cycle);
  end

endmodule
