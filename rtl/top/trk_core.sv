// Logic core of the chip below the pad ring: top units and the four partitions.
module trk_core (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       l1_rxclk,
  input  logic       l2_rxclk,
  input  logic       core_rst_n,
  input  logic       l1_rst_n,
  input  logic       l2_rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic [7:0] l1_data,
  input  logic [7:0] l2_data,
  input  logic       ring_in,
  output logic       ring_out,
  output logic       meas_clk,
  output logic [7:0] meas_data,
  output logic       meas_frame
);

  // RESET SYNCHRONIZERS
  // The synchronized core reset drives the top and all four partitions, so they leave reset on one
  // core_clk edge. P_INIT has its own, asserted only while both the core and the ring are in reset.
  logic core_sync_rst_n;
  logic ring_sync_rst_n;
  logic both_rst_n;
  logic p_init_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_rst_n)
  );

  assign both_rst_n = core_rst_n | ring_rst_n;

  reset_sync u_p_init_reset (
    .clk       (core_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (p_init_rst_n)
  );

  // READ SLOTS
  // Both lanes read only in alternate cycles of one parity. Samples of the two lanes then reach a channel in the same
  // cycle or at least two cycles apart, also across a lane change, and the channel's one datapath serves the satellite
  // in a sample's cycle and the tone in the next.
  logic read_slot;

  always_ff @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // LANE CAPTURE
  logic       l1_read_valid;
  logic [7:0] l1_read_data;
  logic       l2_read_valid;
  logic [7:0] l2_read_data;

  lane_capture u_l1_capture (
    .lane_clk        (l1_rxclk),
    .lane_rst_pin_n  (l1_rst_n),
    .lane_data       (l1_data),
    .core_clk        (core_clk),
    .core_rst_pin_n  (core_rst_n),
    .core_rst_n      (core_sync_rst_n),
    .test_mode       (test_mode),
    .read_slot       (read_slot),
    .read_valid      (l1_read_valid),
    .read_data       (l1_read_data)
  );

  lane_capture u_l2_capture (
    .lane_clk        (l2_rxclk),
    .lane_rst_pin_n  (l2_rst_n),
    .lane_data       (l2_data),
    .core_clk        (core_clk),
    .core_rst_pin_n  (core_rst_n),
    .core_rst_n      (core_sync_rst_n),
    .test_mode       (test_mode),
    .read_slot       (read_slot),
    .read_valid      (l2_read_valid),
    .read_data       (l2_read_data)
  );

  // EPOCH TIMER
  logic [31:0] epoch_length;
  logic        epoch_next;
  logic [31:0] cycle_count;
  logic [15:0] epoch_count;
  logic [15:0] l1_count;
  logic [15:0] l2_count;
  logic        sample_epoch;
  logic        sample_l1_valid;
  logic [7:0]  sample_l1_data;
  logic        sample_l2_valid;
  logic [7:0]  sample_l2_data;

  epoch_timer u_epoch_timer (
    .core_clk     (core_clk),
    .core_rst_n   (core_sync_rst_n),
    .epoch_length (epoch_length),
    .epoch        (sample_epoch),
    .l1_valid     (sample_l1_valid),
    .l2_valid     (sample_l2_valid),
    .epoch_next   (epoch_next),
    .cycle_count  (cycle_count),
    .epoch_count  (epoch_count),
    .l1_count     (l1_count),
    .l2_count     (l2_count)
  );

  // SAMPLE DISTRIBUTION
  // One register stage drives both lanes and the epoch strobe to all four partitions on the same
  // nets. No stage may be added here, because the lane latency budget has under two cycles of margin.
  always_ff @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      sample_epoch <= 1'b0;
      sample_l1_valid <= 1'b0;
      sample_l1_data <= '0;
      sample_l2_valid <= 1'b0;
      sample_l2_data <= '0;
    end else begin
      sample_epoch <= epoch_next;
      sample_l1_valid <= l1_read_valid;
      sample_l1_data <= l1_read_data;
      sample_l2_valid <= l2_read_valid;
      sample_l2_data <= l2_read_data;
    end
  end

  // TOP RING NODE AND REGISTERS
  logic        access;
  logic        access_write;
  logic [12:0] access_addr;
  logic [31:0] access_data;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        ring_node_out;
  logic        ring_cluster_out [4];
  logic [31:0] lambda_inv;
  logic [31:0] rls_r;
  logic [31:0] p_init;
  logic        init_done;
  logic        frame_busy;

  top_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_sync_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .node_out         (ring_node_out),
    .ring_return      (ring_cluster_out[3]),
    .access           (access),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .access_error     (access_error)
  );

  top_registers u_registers (
    .core_clk         (core_clk),
    .core_rst_n       (core_sync_rst_n),
    .p_init_rst_n     (p_init_rst_n),
    .access           (access),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .access_error     (access_error),
    .epoch_count      (epoch_count),
    .init_done        (init_done),
    .frame_busy       (frame_busy),
    .epoch_length     (epoch_length),
    .lambda_inv       (lambda_inv),
    .rls_r            (rls_r),
    .p_init           (p_init)
  );

  // MEASUREMENT PORT
  logic       byte_slot;
  logic       byte_slot_rising;
  logic [7:0] tx_data;
  logic       tx_frame;

  meas_port u_meas_port (
    .core_clk         (core_clk),
    .core_rst_n       (core_sync_rst_n),
    .tx_data          (tx_data),
    .tx_frame         (tx_frame),
    .byte_slot        (byte_slot),
    .byte_slot_rising (byte_slot_rising),
    .meas_clk         (meas_clk),
    .meas_data        (meas_data),
    .meas_frame       (meas_frame)
  );

  // FRAME UNIT
  logic [31:0] result_data [4];
  logic        result_valid [4];
  logic        result_last [4];
  logic        result_ready [4];
  logic        bias_valid [4];
  logic [5:0]  bias_addr;
  logic [31:0] bias_data;

  frame_unit u_frame_unit (
    .core_clk         (core_clk),
    .core_rst_n       (core_sync_rst_n),
    .test_mode        (test_mode),
    .epoch_strobe     (sample_epoch),
    .epoch_stamp      (cycle_count),
    .epoch_number     (epoch_count),
    .l1_count         (l1_count),
    .l2_count         (l2_count),
    .lambda_inv       (lambda_inv),
    .rls_r            (rls_r),
    .p_init           (p_init),
    .result_data_0    (result_data[0]),
    .result_data_1    (result_data[1]),
    .result_data_2    (result_data[2]),
    .result_data_3    (result_data[3]),
    .result_valid_0   (result_valid[0]),
    .result_valid_1   (result_valid[1]),
    .result_valid_2   (result_valid[2]),
    .result_valid_3   (result_valid[3]),
    .result_last_0    (result_last[0]),
    .result_last_1    (result_last[1]),
    .result_last_2    (result_last[2]),
    .result_last_3    (result_last[3]),
    .result_ready_0   (result_ready[0]),
    .result_ready_1   (result_ready[1]),
    .result_ready_2   (result_ready[2]),
    .result_ready_3   (result_ready[3]),
    .bias_valid_0     (bias_valid[0]),
    .bias_valid_1     (bias_valid[1]),
    .bias_valid_2     (bias_valid[2]),
    .bias_valid_3     (bias_valid[3]),
    .bias_addr        (bias_addr),
    .bias_data        (bias_data),
    .byte_slot        (byte_slot),
    .byte_slot_rising (byte_slot_rising),
    .tx_data          (tx_data),
    .tx_frame         (tx_frame),
    .init_done        (init_done),
    .frame_busy       (frame_busy)
  );

  // PARTITIONS
  // Ring order is u_cluster0 to u_cluster3. Chains 2p and 2p+1 pass through partition p.
  trk_cluster u_cluster0 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_sync_rst_n),
    .ring_rst_n      (ring_sync_rst_n),
    .sample_l1_data  (sample_l1_data),
    .sample_l1_valid (sample_l1_valid),
    .sample_l2_data  (sample_l2_data),
    .sample_l2_valid (sample_l2_valid),
    .sample_epoch    (sample_epoch),
    .result_data     (result_data[0]),
    .result_valid    (result_valid[0]),
    .result_last     (result_last[0]),
    .result_ready    (result_ready[0]),
    .bias_data       (bias_data),
    .bias_addr       (bias_addr),
    .bias_valid      (bias_valid[0]),
    .ring_in         (ring_node_out),
    .ring_out        (ring_cluster_out[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  trk_cluster u_cluster1 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_sync_rst_n),
    .ring_rst_n      (ring_sync_rst_n),
    .sample_l1_data  (sample_l1_data),
    .sample_l1_valid (sample_l1_valid),
    .sample_l2_data  (sample_l2_data),
    .sample_l2_valid (sample_l2_valid),
    .sample_epoch    (sample_epoch),
    .result_data     (result_data[1]),
    .result_valid    (result_valid[1]),
    .result_last     (result_last[1]),
    .result_ready    (result_ready[1]),
    .bias_data       (bias_data),
    .bias_addr       (bias_addr),
    .bias_valid      (bias_valid[1]),
    .ring_in         (ring_cluster_out[0]),
    .ring_out        (ring_cluster_out[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  trk_cluster u_cluster2 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_sync_rst_n),
    .ring_rst_n      (ring_sync_rst_n),
    .sample_l1_data  (sample_l1_data),
    .sample_l1_valid (sample_l1_valid),
    .sample_l2_data  (sample_l2_data),
    .sample_l2_valid (sample_l2_valid),
    .sample_epoch    (sample_epoch),
    .result_data     (result_data[2]),
    .result_valid    (result_valid[2]),
    .result_last     (result_last[2]),
    .result_ready    (result_ready[2]),
    .bias_data       (bias_data),
    .bias_addr       (bias_addr),
    .bias_valid      (bias_valid[2]),
    .ring_in         (ring_cluster_out[1]),
    .ring_out        (ring_cluster_out[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  trk_cluster u_cluster3 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_sync_rst_n),
    .ring_rst_n      (ring_sync_rst_n),
    .sample_l1_data  (sample_l1_data),
    .sample_l1_valid (sample_l1_valid),
    .sample_l2_data  (sample_l2_data),
    .sample_l2_valid (sample_l2_valid),
    .sample_epoch    (sample_epoch),
    .result_data     (result_data[3]),
    .result_valid    (result_valid[3]),
    .result_last     (result_last[3]),
    .result_ready    (result_ready[3]),
    .bias_data       (bias_data),
    .bias_addr       (bias_addr),
    .bias_valid      (bias_valid[3]),
    .ring_in         (ring_cluster_out[2]),
    .ring_out        (ring_cluster_out[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

endmodule
