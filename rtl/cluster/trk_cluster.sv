// Tracking partition: channels, shared loop filter, dump and slot table memories and the ring node.
module trk_cluster #(
  parameter int CHANNELS = 7
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic [7:0]  sample_l1_data,
  input  logic        sample_l1_valid,
  input  logic [7:0]  sample_l2_data,
  input  logic        sample_l2_valid,
  input  logic        sample_epoch,
  output logic [31:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready,
  input  logic [31:0] bias_data,
  input  logic [5:0]  bias_addr,
  input  logic        bias_valid,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Chains are stitched by the flow.
  assign scan_out = 2'b00;

  // SAMPLE PORT REGISTERS
  logic [7:0] l1_data;
  logic       l1_valid;
  logic [7:0] l2_data;
  logic       l2_valid;
  logic       epoch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l1_data <= '0;
      l1_valid <= 1'b0;
      l2_data <= '0;
      l2_valid <= 1'b0;
      epoch <= 1'b0;
    end else begin
      l1_data <= sample_l1_data;
      l1_valid <= sample_l1_valid;
      l2_data <= sample_l2_data;
      l2_valid <= sample_l2_valid;
      epoch <= sample_epoch;
    end
  end

  // CYCLE PARITY
  // Cycle 0 is the first cycle after the core reset, and the top puts samples on the pins only in odd cycles.
  logic parity;  // 1 in odd cycles

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  // BIAS PORT REGISTERS
  logic        bias_write;
  logic [5:0]  bias_index;
  logic [31:0] bias_word;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bias_write <= 1'b0;
      bias_index <= '0;
      bias_word <= '0;
    end else begin
      bias_write <= bias_valid;
      bias_index <= bias_addr;
      bias_word <= bias_data;
    end
  end

  // CHANNELS
  // The dump chain runs from the last channel to channel 0, whose word 0 is the head.
  logic [CHANNELS-1:0]     load;
  logic [31:0]             load_carrier_freq_sat;
  logic [31:0]             load_code_freq_sat;
  logic [31:0]             load_carrier_freq_tone;
  logic [31:0]             load_code_freq_tone;
  logic                    load_lane;
  logic                    dump_shift;
  logic [CHANNELS:0][63:0] dump_chain;

  assign dump_chain[CHANNELS] = '0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    trk_channel u_channel (
      .core_clk               (core_clk),
      .core_rst_n             (core_rst_n),
      .test_mode              (test_mode),
      .l1_data                (l1_data),
      .l1_valid               (l1_valid),
      .l2_data                (l2_data),
      .l2_valid               (l2_valid),
      .epoch                  (epoch),
      .load                   (load[c]),
      .load_carrier_freq_sat  (load_carrier_freq_sat),
      .load_code_freq_sat     (load_code_freq_sat),
      .load_carrier_freq_tone (load_carrier_freq_tone),
      .load_code_freq_tone    (load_code_freq_tone),
      .load_lane              (load_lane),
      .dump_shift             (dump_shift),
      .dump_chain_in          (dump_chain[c + 1]),
      .dump_head              (dump_chain[c])
    );
  end

  // DUMP MEMORY
  logic        writer_enable;
  logic [7:0]  writer_addr;
  logic [63:0] writer_data;
  logic        filter_dump_read;
  logic [7:0]  filter_dump_addr;
  logic        filter_dump_busy;
  logic        ring_dump_request;
  logic [7:0]  ring_dump_addr;
  logic        ring_dump_grant;
  logic [63:0] dump_read_data;

  dump_writer #(
    .CHANNELS (CHANNELS)
  ) u_dump_writer (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .epoch        (epoch),
    .chain_head   (dump_chain[0]),
    .chain_shift  (dump_shift),
    .write_enable (writer_enable),
    .write_addr   (writer_addr),
    .write_data   (writer_data)
  );

  dump_port u_dump_port (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .writer_enable (writer_enable),
    .writer_addr   (writer_addr),
    .writer_data   (writer_data),
    .filter_read   (filter_dump_read),
    .filter_addr   (filter_dump_addr),
    .filter_busy   (filter_dump_busy),
    .ring_request  (ring_dump_request),
    .ring_addr     (ring_dump_addr),
    .ring_grant    (ring_dump_grant),
    .read_data     (dump_read_data)
  );

  // LOOP FILTER
  logic        filter_table_enable;
  logic        filter_table_write;
  logic [7:0]  filter_table_addr;
  logic [31:0] filter_table_write_data;
  logic [31:0] filter_table_read_data;
  logic        filter_table_busy;
  logic        stream_valid;
  logic [31:0] stream_data;
  logic        stream_last;
  logic        stream_ready;

  loop_filter #(
    .CHANNELS (CHANNELS)
  ) u_loop_filter (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .epoch                  (epoch),
    .parity                 (parity),
    .dump_read              (filter_dump_read),
    .dump_addr              (filter_dump_addr),
    .dump_read_data         (dump_read_data),
    .table_enable           (filter_table_enable),
    .table_write            (filter_table_write),
    .table_addr             (filter_table_addr),
    .table_write_data       (filter_table_write_data),
    .table_read_data        (filter_table_read_data),
    .table_busy             (filter_table_busy),
    .dump_busy              (filter_dump_busy),
    .load                   (load),
    .load_carrier_freq_sat  (load_carrier_freq_sat),
    .load_code_freq_sat     (load_code_freq_sat),
    .load_carrier_freq_tone (load_carrier_freq_tone),
    .load_code_freq_tone    (load_code_freq_tone),
    .load_lane              (load_lane),
    .stream_valid           (stream_valid),
    .stream_data            (stream_data),
    .stream_last            (stream_last),
    .stream_ready           (stream_ready)
  );

  result_skid u_result_skid (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (stream_valid),
    .in_data      (stream_data),
    .in_last      (stream_last),
    .in_ready     (stream_ready),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_ready (result_ready)
  );

  // SLOT TABLE
  logic        table_ready;
  logic        ring_table_request;
  logic        ring_table_write;
  logic [7:0]  ring_table_addr;
  logic [31:0] ring_table_write_data;
  logic        ring_table_grant;
  logic [31:0] ring_table_read_data;

  slot_table_port #(
    .CHANNELS (CHANNELS)
  ) u_slot_table_port (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .table_ready       (table_ready),
    .filter_enable     (filter_table_enable),
    .filter_write      (filter_table_write),
    .filter_addr       (filter_table_addr),
    .filter_write_data (filter_table_write_data),
    .filter_read_data  (filter_table_read_data),
    .filter_busy       (filter_table_busy),
    .bias_valid        (bias_write),
    .bias_addr         (bias_index),
    .bias_data         (bias_word),
    .ring_request      (ring_table_request),
    .ring_write        (ring_table_write),
    .ring_addr         (ring_table_addr),
    .ring_write_data   (ring_table_write_data),
    .ring_grant        (ring_table_grant),
    .ring_read_data    (ring_table_read_data)
  );

  // RING
  logic        access_request;
  logic        access_write;
  logic [12:0] access_addr;
  logic [31:0] access_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;

  cluster_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_status    (access_status),
    .access_read_data (access_read_data)
  );

  cluster_register_map #(
    .CHANNELS (CHANNELS)
  ) u_register_map (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_status    (access_status),
    .access_read_data (access_read_data),
    .table_ready      (table_ready),
    .table_request    (ring_table_request),
    .table_write      (ring_table_write),
    .table_addr       (ring_table_addr),
    .table_write_data (ring_table_write_data),
    .table_grant      (ring_table_grant),
    .table_read_data  (ring_table_read_data),
    .dump_request     (ring_dump_request),
    .dump_addr        (ring_dump_addr),
    .dump_grant       (ring_dump_grant),
    .dump_read_data   (dump_read_data)
  );

  // CHECKS
  // Registers, the reset synchronizer's among them, hold arbitrary values until the reset has acted,
  // so the checks arm at the first clock edge that finds the reset low and judge from the next one on.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The NCO paths in the channels have two cycles only if samples keep to the odd cycles.
  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst_n) begin
      assert (!((sample_l1_valid || sample_l2_valid) && !parity))
        else $error("partition: a sample on the pins in an even cycle");
    end
  end

endmodule
