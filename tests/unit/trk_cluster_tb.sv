// Unit testbench of the partition around a channel stand-in.
`timescale 1ps / 1ps

module trk_cluster_tb;

  localparam int CHANNELS = 7;
  localparam int EPOCHS = 3;
  localparam int WORDS = CHANNELS * 5;
  localparam int CORE_HALF = 3650;
  localparam int RING_HALF = 50000;
  localparam int RESET_LOW = 500_000;
  localparam int CORE_RESET_MIN = 400_000;
  localparam int RESULT_BUDGET = 500;  // last result word by n + 500 with result_ready held high

  localparam logic [1:0] NOT_TAKEN = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;

  localparam logic [12:0] PASS_WRITE_ADDR = 13'(32 * 3 + 4);
  localparam logic [31:0] PASS_WRITE_DATA = 32'h1357_2468;
  localparam logic [12:0] BIAS_CLASH_ADDR = 13'(32 * 2 + 10);
  localparam logic [31:0] BIAS_CLASH_DATA = 32'hCAFE_F00D;

  // words set before the core reset in a loop pass: carrier base, integrator, gains and loop enable of channel 0
  localparam logic [12:0] FILLED_WORD [4] = '{13'd0, 13'd4, 13'd8, 13'd9};
  localparam logic [31:0] FILLED_VALUE [4] = '{32'h1111_1111, 32'h2222_2222, 32'h0303_0303, 32'h0000_0002};

  // DESIGN
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #17321;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // VECTORS
  logic [47:0] ring_writes [CHANNELS * 10];
  logic [63:0] captures [EPOCHS * WORDS];
  logic [31:0] loads [EPOCHS * WORDS];
  logic [31:0] results [EPOCHS * WORDS];
  logic [31:0] tables [EPOCHS * 256];
  logic [31:0] initial_table [256];
  logic [39:0] bias_writes [16];
  logic [31:0] table_model [256];

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/ring_writes.hex"}, ring_writes);
    $readmemh({directory, "/captures.hex"}, captures);
    $readmemh({directory, "/loads.hex"}, loads);
    $readmemh({directory, "/results.hex"}, results);
    $readmemh({directory, "/tables.hex"}, tables);
    $readmemh({directory, "/initial_table.hex"}, initial_table);
    $readmemh({directory, "/bias_writes.hex"}, bias_writes);
  end

  // CHECKS
  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endfunction

  // CYCLE COUNT
  // Monitors at a rising edge see the values of cycle `cycle`; drivers after the edge drive cycle `cycle`.
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // The partition numbers its cycles from the second edge after the core reset rises, cycle 0 first.
  longint partition_cycle = -2;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_cycle <= -2;
    end else begin
      partition_cycle <= partition_cycle + 1;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  // MEMORY BACKDOOR
  function automatic logic [31:0] table_word(input int index);
    return dut.u_slot_table_port.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[index];
  endfunction

  function automatic logic [63:0] dump_word(input int index);
    return dut.u_dump_port.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index];
  endfunction

  task automatic compare_table(input string label);
    int mismatches = 0;
    for (int i = 0; i < 256; i++) begin
      if (table_word(i) !== table_model[i]) begin
        if (mismatches < 8) begin
          $display("  %s word %0d: got %08h expected %08h", label, i, table_word(i), table_model[i]);
        end
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d slot table words differ", label, mismatches));
  endtask

  // CHANNEL CAPTURES
  logic [319:0] stand_in_capture [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_capture
    always @(stand_in_capture[c]) begin
      dut.g_channel[c].u_channel.value = stand_in_capture[c];
    end
  end

  // RING DRIVER AND RECEIVER
  logic [51:0] received [$];
  logic [51:0] receive_shift = '0;
  int          receive_count = 0;
  longint      ring_cycle = 0;
  longint      last_start = -1000;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic logic [51:0] packet(input logic [2:0] hop, input logic write, input logic [12:0] addr,
                                         input logic [31:0] data);
    return {1'b1, hop, write, NOT_TAKEN, addr, data};
  endfunction

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      receive_count = 0;
    end else if (receive_count == 0) begin
      if (ring_out) begin
        check(ring_cycle - last_start >= 64, $sformatf("packets leave %0d ring cycles apart", ring_cycle - last_start));
        last_start = ring_cycle;
        receive_shift = 52'd1;
        receive_count = 1;
      end
    end else begin
      receive_shift = {receive_shift[50:0], ring_out};
      receive_count++;
      if (receive_count == 52) begin
        received.push_back(receive_shift);
        receive_count = 0;
      end
    end
  end

  // Packets start 64 ring cycles apart, the closest the ring allows.
  task automatic ring_send(input logic [51:0] value);
    for (int i = 51; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in = value[i];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    repeat (11) @(negedge ring_clk);
  endtask

  task automatic ring_receive(output logic [51:0] value);
    int waited = 0;
    while (received.size() == 0 && waited < 3000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() == 0) begin
      check(0, "no ring packet returned");
      value = '0;
    end else begin
      value = received.pop_front();
    end
  endtask

  task automatic ring_access(input logic [2:0] hop, input logic write, input logic [12:0] addr,
                             input logic [31:0] data, output logic [51:0] response);
    ring_send(packet(hop, write, addr, data));
    ring_receive(response);
  endtask

  task automatic check_response(input logic [51:0] response, input logic [2:0] hop, input logic write,
                                input logic [1:0] status, input logic [12:0] addr, input logic [31:0] data,
                                input string label);
    check(response == {1'b1, hop, write, status, addr, data},
          $sformatf("%s: packet %013h, expected hop %0d write %0d status %0d addr %03h data %08h", label,
                    response, hop, write, status, addr, data));
  endtask

  // LOAD MONITOR
  // The window of channel c ends in cycle n + 128 + 40 c, and its load is there when that cycle is even in the
  // partition's numbering, else a cycle earlier.
  int     epoch_index = -1;
  longint epoch_cycle = 0;
  int     loads_seen = 0;
  bit     check_load_words = 1'b1;

  always @(posedge core_clk) begin
    if (|dut.load) begin
      int     channel;
      int     base;
      longint window_end;
      channel = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (dut.load[c]) begin
          check(channel == -1, "more than one load in a cycle");
          channel = c;
        end
      end
      base = (epoch_index * CHANNELS + channel) * 5;
      window_end = epoch_cycle + 128 + 40 * channel;
      check(cycle == window_end - ((window_end - cycle + partition_cycle) & 1),
            $sformatf("load of channel %0d in cycle n + %0d, partition cycle %0d", channel, cycle - epoch_cycle,
                      partition_cycle));
      check(!check_load_words || dut.load_carrier_freq_sat == loads[base] && dut.load_code_freq_sat == loads[base + 1] &&
            dut.load_carrier_freq_tone == loads[base + 2] && dut.load_code_freq_tone == loads[base + 3] &&
            dut.load_lane == loads[base + 4][0],
            $sformatf("epoch %0d channel %0d load %08h %08h %08h %08h %0d, expected %08h %08h %08h %08h %0d",
                      epoch_index, channel, dut.load_carrier_freq_sat, dut.load_code_freq_sat,
                      dut.load_carrier_freq_tone, dut.load_code_freq_tone, dut.load_lane, loads[base],
                      loads[base + 1], loads[base + 2], loads[base + 3], loads[base + 4][0]));
      loads_seen++;
    end
  end

  // DUMP WRITE MONITOR
  // The words of channel c go to addresses 8 c to 8 c + 4 in cycles n + 4 to n + 38, in address order.
  int dump_writes = 0;

  always @(posedge core_clk) begin
    if (dut.writer_enable) begin
      longint offset;
      int     word;
      offset = cycle - epoch_cycle - 4;
      word = int'(offset);
      dump_writes++;
      if (offset < 0 || offset >= WORDS) begin
        check(0, $sformatf("dump write in cycle n + %0d", cycle - epoch_cycle));
      end else begin
        check(dut.writer_addr == 8'((word / 5) * 8 + word % 5) &&
              dut.writer_data == captures[epoch_index * WORDS + word],
              $sformatf("epoch %0d dump write in n + %0d: address %0d data %016h, expected %0d %016h", epoch_index,
                        cycle - epoch_cycle, dut.writer_addr, dut.writer_data, (word / 5) * 8 + word % 5,
                        captures[epoch_index * WORDS + word]));
      end
    end
  end

  // RESULT MONITOR
  int     results_seen = 0;
  longint last_result_cycle = -1;

  always @(posedge core_clk) begin
    if (result_valid && result_ready) begin
      int index;
      index = epoch_index * WORDS + results_seen;
      check(results_seen < WORDS, "result word beyond the last");
      check(result_data == results[index],
            $sformatf("epoch %0d result %0d: %08h, expected %08h", epoch_index, results_seen, result_data,
                      results[index]));
      check(result_last == (results_seen == WORDS - 1),
            $sformatf("epoch %0d result %0d: last %0d", epoch_index, results_seen, result_last));
      results_seen++;
      last_result_cycle = cycle;
    end
  end

  // OFFER MONITOR
  // A word offered and not taken must be offered again in the next cycle with the same data and last.
  logic        offer_open = 1'b0;
  logic [31:0] offer_data;
  logic        offer_last;
  int          offers_withdrawn = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      offer_open = 1'b0;
    end else begin
      if (offer_open && !(result_valid && result_data == offer_data && result_last == offer_last)) begin
        if (offers_withdrawn < 3) begin
          $display("  cycle n + %0d: word %08h (last %0d) offered without ready, then valid %0d data %08h last %0d",
                   cycle - epoch_cycle - 1, offer_data, offer_last, result_valid, result_data, result_last);
        end
        offers_withdrawn++;
      end
      offer_open = result_valid && !result_ready;
      offer_data = result_data;
      offer_last = result_last;
    end
  end

  // RESULT RECEIVER
  // Random ready at a given rate, ready a cycle behind valid, ready toggling in every cycle, ready held high, and
  // low stretches of 30 to 300 cycles between one or two high cycles.
  typedef enum {
    READY_RANDOM,
    READY_FOLLOW,
    READY_TOGGLE,
    READY_HIGH,
    READY_STRETCH
  } ready_mode_t;

  ready_mode_t ready_mode = READY_RANDOM;
  int          ready_percent = 50;
  bit          toggle_phase = 1'b0;
  int          stretch_left = 0;

  always @(posedge core_clk) begin
    logic offered;
    offered = result_valid;
    #1;
    case (ready_mode)
      READY_FOLLOW: result_ready = offered;
      READY_TOGGLE: result_ready = toggle_phase ^ cycle[0];
      READY_HIGH: result_ready = 1'b1;
      READY_STRETCH: begin
        if (stretch_left == 0) begin
          result_ready = !result_ready;
          stretch_left = result_ready ? $urandom_range(2, 1) : $urandom_range(300, 30);
        end
        stretch_left--;
      end
      default: result_ready = ($urandom_range(99) < ready_percent);
    endcase
  end

  // PORT B MONITOR
  longint ring_grant_cycle = -1;
  int     ring_grants = 0;
  longint last_write_back = -1;

  always @(posedge core_clk) begin
    if (dut.ring_table_grant) begin
      check(!dut.bias_write, "ring access granted in a bias write cycle");
      ring_grant_cycle = cycle;
      ring_grants++;
    end
    if (dut.filter_table_enable && dut.filter_table_write) begin
      last_write_back = cycle;
    end
  end

  // CORE-SIDE REQUESTS
  int  requests = 0;
  bit  request_seen = 1'b0;

  always @(posedge core_clk) begin
    if (dut.access_request && !request_seen) begin
      requests++;
    end
    request_seen <= dut.access_request;
  end

  // SEQUENCE
  logic [51:0] response;
  logic [51:0] responses [4];

  task automatic strobe_epoch(input int index);
    @(posedge core_clk);
    #1;
    epoch_index = index;
    epoch_cycle = cycle;
    loads_seen = 0;
    results_seen = 0;
    dump_writes = 0;
    offers_withdrawn = 0;
    sample_epoch = 1'b1;
    @(posedge core_clk);
    #1;
    sample_epoch = 1'b0;
  endtask

  task automatic wait_pass_end(input string label);
    int waited = 0;
    while ((loads_seen < CHANNELS || results_seen < WORDS) && waited < 20000) begin
      core_cycles(1);
      waited++;
    end
    check(loads_seen == CHANNELS, $sformatf("%s: %0d loads", label, loads_seen));
    check(dump_writes == WORDS, $sformatf("%s: %0d dump writes", label, dump_writes));
    check(results_seen == WORDS, $sformatf("%s: %0d result words", label, results_seen));
    check(offers_withdrawn == 0, $sformatf("%s: %0d offered words withdrawn before they passed", label,
                                           offers_withdrawn));
    if (ready_mode == READY_HIGH) begin
      $display("%s: last result word in n + %0d", label, last_result_cycle - epoch_cycle);
      check(results_seen == WORDS && last_result_cycle - epoch_cycle <= RESULT_BUDGET,
            $sformatf("%s: last result word in n + %0d with ready held high", label, last_result_cycle - epoch_cycle));
    end
    core_cycles(10);
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic release_ring_reset();
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_table_ready();
    int waited = 0;
    while (!dut.table_ready && waited < 1000) begin
      core_cycles(1);
      waited++;
    end
    check(dut.table_ready, "slot table initialization did not end");
  endtask

  task automatic restart_core();
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN);
    release_core_reset();
    wait_table_ready();
  endtask

  initial begin
    logic [31:0] old_word;
    logic        granted;

    for (int c = 0; c < CHANNELS; c++) begin
      stand_in_capture[c] = '0;
    end
    #(RESET_LOW);
    check(ring_out === 1'b0 && result_valid === 1'b0 && scan_out === 2'b00, "outputs idle in reset");
    release_ring_reset();
    ring_cycles(5);

    // CORE IN RESET AND INITIALIZING
    ring_access(3'd0, 1'b0, 13'h200, 32'h1111_1111, response);
    check_response(response, 3'd7, 1'b0, ERROR, 13'h200, 32'h1111_1111, "read in core reset");
    check(requests == 0, "request crossed while the core was in reset");

    fork
      ring_access(3'd0, 1'b0, 13'h200, 32'h2222_2222, response);
      begin
        ring_cycles(44);
        release_core_reset();
      end
    join
    check_response(response, 3'd7, 1'b0, ERROR, 13'h200, 32'h2222_2222, "read during initialization");
    check(requests == 1, "read during initialization did not reach the core side");
    check(dut.table_ready, "initialization ends before the access returns");

    // INITIAL SLOT TABLE
    wait_table_ready();
    for (int i = 0; i < 256; i++) begin
      table_model[i] = initial_table[i];
    end
    compare_table("after initialization");
    ring_access(3'd0, 1'b0, 13'd33, 32'h0, response);
    check_response(response, 3'd7, 1'b0, DONE, 13'd33, 32'h045C_4BEA, "code base reset value");
    ring_access(3'd0, 1'b0, 13'd232, 32'h0, response);
    check_response(response, 3'd7, 1'b0, DONE, 13'd232, 32'h0, "absent channel gains word");

    // REGISTER MAP
    ring_access(3'd0, 1'b0, 13'h200, 32'h3333_3333, response);
    check_response(response, 3'd7, 1'b0, DONE, 13'h200, 32'h5443_0000 + CHANNELS, "identity");
    ring_access(3'd0, 1'b0, 13'h180, 32'h4444_4444, response);
    check_response(response, 3'd7, 1'b0, ERROR, 13'h180, 32'h4444_4444, "unmapped read");
    ring_access(3'd0, 1'b0, 13'h1FFF, 32'h4444_4445, response);
    check_response(response, 3'd7, 1'b0, ERROR, 13'h1FFF, 32'h4444_4445, "unmapped read at the top");
    ring_access(3'd0, 1'b1, 13'h200, 32'h5555_5555, response);
    check_response(response, 3'd7, 1'b1, ERROR, 13'h200, 32'h5555_5555, "identity write");
    ring_access(3'd0, 1'b1, 13'h101, 32'h6666_6666, response);
    check_response(response, 3'd7, 1'b1, ERROR, 13'h101, 32'h6666_6666, "dump write");

    // HOP COUNT
    ring_access(3'd3, 1'b1, 13'd5, 32'h7777_7777, response);
    check_response(response, 3'd2, 1'b1, NOT_TAKEN, 13'd5, 32'h7777_7777, "packet passing through");
    check(table_word(5) == table_model[5], "passing packet wrote the slot table");
    ring_access(3'd1, 1'b0, 13'h200, 32'h0, response);
    check_response(response, 3'd0, 1'b0, NOT_TAKEN, 13'h200, 32'h0, "hop 1 becomes hop 0");

    // PACKETS AT THE CLOSEST SPACING
    fork
      begin
        ring_send(packet(3'd0, 1'b1, 13'd250, 32'hA5A5_0001));
        ring_send(packet(3'd2, 1'b0, 13'd250, 32'hA5A5_0002));
        ring_send(packet(3'd0, 1'b0, 13'd250, 32'hA5A5_0003));
        ring_send(packet(3'd0, 1'b0, 13'h200, 32'hA5A5_0004));
      end
      begin
        for (int i = 0; i < 4; i++) begin
          ring_receive(responses[i]);
        end
      end
    join
    check_response(responses[0], 3'd7, 1'b1, DONE, 13'd250, 32'hA5A5_0001, "spaced packet 0");
    check_response(responses[1], 3'd1, 1'b0, NOT_TAKEN, 13'd250, 32'hA5A5_0002, "spaced packet 1");
    check_response(responses[2], 3'd7, 1'b0, DONE, 13'd250, 32'hA5A5_0001, "spaced packet 2");
    check_response(responses[3], 3'd7, 1'b0, DONE, 13'h200, 32'h5443_0000 + CHANNELS, "spaced packet 3");
    table_model[250] = 32'hA5A5_0001;

    // CONFIGURATION
    fork
      begin
        for (int i = 0; i < CHANNELS * 10; i++) begin
          ring_send(packet(3'd0, 1'b1, ring_writes[i][44:32], ring_writes[i][31:0]));
        end
      end
      begin
        for (int i = 0; i < CHANNELS * 10; i++) begin
          ring_receive(response);
          check_response(response, 3'd7, 1'b1, DONE, ring_writes[i][44:32], ring_writes[i][31:0],
                         $sformatf("configuration write %0d", i));
          table_model[ring_writes[i][39:32]] = ring_writes[i][31:0];
        end
      end
    join
    compare_table("after configuration");

    // EPOCH 0
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 5; w++) begin
        stand_in_capture[c][64 * w +: 64] = captures[c * 5 + w];
      end
    end
    ready_percent = 50;
    strobe_epoch(0);
    wait_pass_end("epoch 0");
    for (int i = 0; i < 256; i++) begin
      table_model[i] = tables[i];
    end
    compare_table("after epoch 0");
    for (int i = 0; i < WORDS; i++) begin
      check(dump_word((i / 5) * 8 + i % 5) == captures[i], $sformatf("dump word %0d", i));
    end
    ring_access(3'd0, 1'b0, 13'h100 + 13'(2 * 18), 32'h0, response);
    check_response(response, 3'd7, 1'b0, DONE, 13'h100 + 13'(2 * 18), captures[12][31:0], "dump read low");
    ring_access(3'd0, 1'b0, 13'h100 + 13'(2 * 52 + 1), 32'h0, response);
    check_response(response, 3'd7, 1'b0, DONE, 13'h100 + 13'(2 * 52 + 1), captures[34][63:32],
                   "dump read high");

    // EPOCH 1: A RING WRITE DURING THE PASS
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 5; w++) begin
        stand_in_capture[c][64 * w +: 64] = captures[WORDS + c * 5 + w];
      end
    end
    ready_percent = 90;
    ring_grants = 0;
    fork
      begin
        ring_send(packet(3'd0, 1'b1, PASS_WRITE_ADDR, PASS_WRITE_DATA));
        ring_send(packet(3'd2, 1'b0, 13'h200, 32'h0BAD_CAFE));
      end
      begin
        wait (dut.u_ring_node.held_valid);
        strobe_epoch(1);
      end
      begin
        ring_receive(response);
        ring_receive(responses[0]);
      end
    join
    check_response(responses[0], 3'd1, 1'b0, NOT_TAKEN, 13'h200, 32'h0BAD_CAFE, "packet behind a waiting write");
    check_response(response, 3'd7, 1'b1, DONE, PASS_WRITE_ADDR, PASS_WRITE_DATA, "write during the pass");
    check(ring_grants == 1 && ring_grant_cycle > last_write_back && last_write_back > epoch_cycle,
          $sformatf("ring write granted in n + %0d, last write-back in n + %0d", ring_grant_cycle - epoch_cycle,
                    last_write_back - epoch_cycle));
    wait_pass_end("epoch 1");

    // EPOCH 1: A RING WRITE IN THE FIRST CYCLE OF A BIAS BURST
    ring_grants = 0;
    fork
      ring_access(3'd0, 1'b1, BIAS_CLASH_ADDR, BIAS_CLASH_DATA, response);
      begin
        // The request reaches the map two cycles after the synchronizer's first stage rises.
        wait (dut.u_ring_node.u_request_sync.stage1 && !dut.u_ring_node.u_request_sync.stage2);
        @(posedge core_clk);
        #1;
        for (int i = 0; i < 16; i++) begin
          bias_valid = 1'b1;
          bias_addr = bias_writes[i][37:32];
          bias_data = bias_writes[i][31:0];
          @(posedge core_clk);
          #1;
          if (i == 0) begin
            check(dut.access_request && dut.bias_write, "ring request and bias burst out of step");
          end
        end
        bias_valid = 1'b0;
      end
    join
    check_response(response, 3'd7, 1'b1, DONE, BIAS_CLASH_ADDR, BIAS_CLASH_DATA, "write beside a bias burst");
    check(ring_grants == 1, "one grant for the write beside the burst");
    for (int i = 0; i < 256; i++) begin
      table_model[i] = tables[256 + i];
    end
    compare_table("after epoch 1");

    // EPOCH 2
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 5; w++) begin
        stand_in_capture[c][64 * w +: 64] = captures[2 * WORDS + c * 5 + w];
      end
    end
    ready_percent = 25;
    strobe_epoch(2);
    wait_pass_end("epoch 2");
    for (int i = 0; i < 256; i++) begin
      table_model[i] = tables[512 + i];
    end
    compare_table("after epoch 2");
    ready_mode = READY_HIGH;

    // RING RESET IN A HANDSHAKE
    for (int offset = 0; offset < 6; offset++) begin
      logic [12:0] addr;
      addr = 13'(240 + offset);
      old_word = table_word(int'(addr));
      ring_grants = 0;
      fork
        ring_send(packet(3'd0, 1'b1, addr, 32'hB000_0000 + offset));
        begin
          wait (dut.u_ring_node.request);
          repeat (offset * 3) @(posedge core_clk);
          #1;
          ring_rst_n = 1'b0;
        end
      join
      #(RESET_LOW);
      release_ring_reset();
      granted = ring_grants != 0;
      $display("ring reset %0d core cycles after the request: write %s", offset * 3,
               granted ? "performed" : "not performed");
      check(table_word(int'(addr)) == (granted ? 32'hB000_0000 + offset : old_word),
            $sformatf("ring reset %0d core cycles into a write: word %08h, granted %0d", offset * 3,
                      table_word(int'(addr)), granted));
      table_model[addr] = table_word(int'(addr));
      check(received.size() == 0, "packet returned across a ring reset");
      ring_access(3'd0, 1'b0, addr, 32'h0, response);
      check_response(response, 3'd7, 1'b0, DONE, addr, table_model[addr], "first read after a ring reset");
    end

    // RING RESET WHILE A WRITE WAITS FOR THE PASS
    old_word = table_word(int'(PASS_WRITE_ADDR));
    ring_grants = 0;
    fork
      ring_send(packet(3'd0, 1'b1, PASS_WRITE_ADDR, 32'hD00D_0001));
      begin
        wait (dut.u_ring_node.held_valid);
        check_load_words = 1'b0;
        strobe_epoch(2);
        wait (dut.access_request);
        core_cycles(20);
        ring_rst_n = 1'b0;
      end
    join
    #(RESET_LOW);
    release_ring_reset();
    wait_pass_end("epoch after a ring reset");
    check(ring_grants == 0, "write withdrawn by a ring reset was granted");
    check(table_word(int'(PASS_WRITE_ADDR)) != 32'hD00D_0001, "write withdrawn by a ring reset was performed");

    // CORE RESET IN A HANDSHAKE
    fork
      ring_access(3'd0, 1'b1, 13'd77, 32'hE000_0001, response);
      begin
        wait (dut.access_request);
        core_cycles(1);
        core_rst_n = 1'b0;
        #(RESET_LOW);
        release_core_reset();
      end
    join
    check(response[46:45] == ERROR || response[46:45] == DONE, "status of a write across a core reset");
    wait_table_ready();
    for (int i = 0; i < 256; i++) begin
      table_model[i] = initial_table[i];
    end
    compare_table("after a core reset in a handshake");
    ring_access(3'd0, 1'b0, 13'h200, 32'h0, response);
    check_response(response, 3'd7, 1'b0, DONE, 13'h200, 32'h5443_0000 + CHANNELS, "read after a core reset");

    // RESULT HANDSHAKE
    // The captures of epoch 2 again, with each receiver pattern for a whole stream. A core reset before each
    // pattern keeps a stream that an earlier pattern left unfinished out of the next one.
    check_load_words = 1'b0;
    ready_mode = READY_FOLLOW;
    restart_core();
    strobe_epoch(2);
    wait_pass_end("ready a cycle behind valid");

    ready_mode = READY_TOGGLE;
    for (int phase = 0; phase < 2; phase++) begin
      toggle_phase = phase[0];
      restart_core();
      strobe_epoch(2);
      wait_pass_end(phase == 0 ? "ready toggling, high in odd cycles" : "ready toggling, high in even cycles");
    end

    ready_mode = READY_STRETCH;
    restart_core();
    strobe_epoch(2);
    wait_pass_end("ready low for long stretches");

    ready_mode = READY_HIGH;
    restart_core();
    strobe_epoch(2);
    wait_pass_end("ready held high");

    // CORE RESET IN A LOOP PASS
    // Port A reads word 0 of channel 0 in cycle n + 98. The reset comes in n + 99 and then in every later cycle of
    // channel 0's window up to n + 128, and each time the table must be initialized again.
    for (int i = 0; i < 4; i++) begin
      ring_access(3'd0, 1'b1, FILLED_WORD[i], FILLED_VALUE[i], response);
      check_response(response, 3'd7, 1'b1, DONE, FILLED_WORD[i], FILLED_VALUE[i], "write before a reset in a pass");
    end
    for (int offset = 99; offset <= 128; offset++) begin
      strobe_epoch(2);
      while (cycle < epoch_cycle + offset) begin
        core_cycles(1);
      end
      restart_core();
      for (int i = 0; i < 256; i++) begin
        table_model[i] = initial_table[i];
      end
      compare_table($sformatf("core reset in n + %0d", offset));
      if (offset == 99) begin
        for (int i = 0; i < 4; i++) begin
          ring_access(3'd0, 1'b0, FILLED_WORD[i], 32'h0, response);
          check_response(response, 3'd7, 1'b0, DONE, FILLED_WORD[i], initial_table[FILLED_WORD[i]],
                         "read back after a reset in a pass");
        end
      end
    end

    $display("%s: %0d checks, %0d errors", errors == 0 ? "PASS" : "FAIL", checks, errors);
    $finish;
  end

  initial begin
    #(20_000_000_000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
