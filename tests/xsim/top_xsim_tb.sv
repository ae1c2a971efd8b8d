`timescale 1ns/1ps
module top_xsim_tb;

  localparam real CORE_PERIOD = 7.299;
  localparam real LANE_PERIOD = 16.667;
  localparam real RING_PERIOD = 100.0;
  localparam real CORE_RESET_LENGTH = 400.0;  // minimum low times
  localparam real LANE_RESET_LENGTH = 70.0;
  localparam real RING_RESET_LENGTH = 400.0;

  // PADS
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       l1_rxclk = 1'b0;
  logic       l2_rxclk = 1'b0;
  logic [7:0] l1_data = '0;
  logic [7:0] l2_data = '0;
  logic       core_rst_n = 1'b0;
  logic       l1_rst_n = 1'b0;
  logic       l2_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       ring_in = 1'b0;
  logic       ring_out;
  logic       meas_clk;
  logic [7:0] meas_data;
  logic       meas_frame;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  roseslug_trk dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .l1_rxclk   (l1_rxclk),
    .l2_rxclk   (l2_rxclk),
    .l1_data    (l1_data),
    .l2_data    (l2_data),
    .core_rst_n (core_rst_n),
    .l1_rst_n   (l1_rst_n),
    .l2_rst_n   (l2_rst_n),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .meas_clk   (meas_clk),
    .meas_data  (meas_data),
    .meas_frame (meas_frame),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "xsim_checks.svh"
  `include "xsim_probes.svh"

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

  // LANES
  // Each lane sends a short counting pattern, launched 1.5 ns after the rising edge of its clock, and then
  // zeros. Idle data keeps the run short, since every toggling sample moves all 28 channels.
  localparam int PATTERN_LENGTH = 200;
  int l1_launches = 0;
  int l2_launches = 0;

  initial begin
    #3.1;
    forever begin
      l1_rxclk = 1'b1;
      #1.5;
      l1_data = (l1_launches < PATTERN_LENGTH) ? 8'(l1_launches * 37 + 5) : 8'd0;
      l1_launches = l1_launches + 1;
      #(LANE_PERIOD / 2.0 - 1.5);
      l1_rxclk = 1'b0;
      #(LANE_PERIOD / 2.0);
    end
  end

  initial begin
    #9.45;
    forever begin
      l2_rxclk = 1'b1;
      #1.5;
      l2_data = (l2_launches < PATTERN_LENGTH) ? 8'(l2_launches * 91 + 2) : 8'd0;
      l2_launches = l2_launches + 1;
      #(LANE_PERIOD / 2.0 - 1.5);
      l2_rxclk = 1'b0;
      #(LANE_PERIOD / 2.0);
    end
  end

  // CORE CYCLES
  int cycle = -1;

  always @(posedge core_clk)
    if (core_rst_n === 1'b1)
      cycle <= cycle + 1;

  // CHECKS
  always @(posedge core_clk or negedge core_clk or posedge ring_clk or negedge ring_clk) begin
    if (checking) begin
      check_signal("meas_clk", meas_clk, 1);
      check_signal("meas_frame", meas_frame, 1);
      check_signal("meas_data", meas_data, 8);
      check_signal("ring_out", ring_out, 1);
      check_signal("scan_out", scan_out, 8);
      check_partitions();
    end
  end

  // The port's clock must run once the core is out of reset.
  int meas_clk_edges = 0;

  always @(posedge meas_clk)
    meas_clk_edges = meas_clk_edges + 1;

  // SEQUENCE
  int cycles = 5000;
  bit ring_done = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    fork
      begin
        #(LANE_RESET_LENGTH);
        l1_rst_n = 1'b1;
        l2_rst_n = 1'b1;
      end
      begin
        #(CORE_RESET_LENGTH);
        core_rst_n = 1'b1;
      end
      begin
        #(RING_RESET_LENGTH);
        ring_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    fork
      begin
        repeat (8) @(posedge ring_clk);
        ring_access("read of the ID of partition 3", {1'b1, 3'd4, 1'b0, 2'd0, 13'h200, 32'd0},
                    {1'b1, 3'd7, 1'b0, 2'd1, 13'h200, 32'h5443_0007});
        ring_done = 1'b1;
      end
    join_none
    wait (cycle == cycles);
    if (!ring_done) begin
      failures = failures + 1;
      $display("XSIM ERROR: the ring accesses had not ended after %0d cycles", cycles);
    end
    $display("XSIM meas_clk: %0d rising edges", meas_clk_edges);
    if (meas_clk_edges < cycles / 4 - 4) begin
      failures = failures + 1;
      $display("XSIM ERROR: meas_clk should rise once in four core cycles");
    end
    finish(cycle);
  end

endmodule
