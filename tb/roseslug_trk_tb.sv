module roseslug_trk_tb;

  // CONSTANTS
  localparam int CHANNELS = 28;
  localparam int ESTIMATES = 56;
  localparam int FRAME_BYTES = 800;
  localparam int MAX_FRAMES = 128;
  localparam int MAX_ALLOWED = 48;
  localparam int KEYS = 5 * 8192;
  localparam longint FIRST_STROBE = 137000;
  localparam longint CODE_MODULUS = 1022 * 16384;
  localparam longint CODE_WORD_MODULUS = 511 * 2**23;  // code phase words, 511 chips
  localparam logic [31:0] GB_RESET = 32'h045C4BEA;
  localparam logic [31:0] GAINS_RESET = 32'h090E0E08;
  localparam logic [31:0] TOP_ID = 32'h52534C47;
  localparam logic [31:0] CLUSTER_ID = 32'h54430007;
  localparam int MAX_LATENCY = 11;
  localparam int MAX_FRAME_CYCLES = 4000;

  // PADS
  logic       core_clk;
  logic       ring_clk;
  logic       l1_rxclk;
  logic       l2_rxclk;
  logic [7:0] l1_data;
  logic [7:0] l2_data;
  logic       core_rst_n = 1'b0;
  logic       l1_rst_n = 1'b0;
  logic       l2_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       ring_in;
  logic       ring_out;
  logic       meas_clk;
  logic [7:0] meas_data;
  logic       meas_frame;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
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

  lane_driver lane1 (
    .rxclk (l1_rxclk),
    .data  (l1_data)
  );

  lane_driver lane2 (
    .rxclk (l2_rxclk),
    .data  (l2_data)
  );

  ring_driver ring (
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .ring_rst_n (ring_rst_n)
  );

  // ERRORS
  int    errors = 0;
  string test_name = "workload";
  int    seed = 1;

  int    max_print = 40;

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= max_print)
      $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, text);
    if (errors == max_print)
      $display("further errors are counted but not printed");
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'($urandom % limit);
  endfunction

  // CORE CLOCK AND CYCLE NUMBERS
  realtime core_period = 7299.0;
  realtime core_first_rise = 3000.0;
  bit      clocks_on = 1'b0;
  longint  edge_count = 0;
  realtime e1_time = 0.0;
  int      generation = 0;

  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    #(core_first_rise - $realtime);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      edge_count = edge_count + 1;
      if (edge_count == 1)
        e1_time = $realtime;
    end else begin
      edge_count = 0;
    end
  end

  // Cycle n begins at edge E(n + 2), and E1 is the first rising edge after core_rst_n rises.
  function automatic realtime cycle_start(longint n);
    return e1_time + real'(n + 1) * core_period;
  endfunction

  function automatic longint cycle_at(realtime time_ps);
    return longint'($floor((time_ps - e1_time) / core_period)) - 1;
  endfunction

  function automatic longint cycle_now();
    if (edge_count < 1)
      return -1000;
    return cycle_at($realtime);
  endfunction

  // Cycle begun by the core edge nearest to time
  function automatic longint cycle_of_edge(realtime time_ps);
    return longint'($floor((time_ps - e1_time) / core_period + 0.5)) - 1;
  endfunction

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(longint n);
    while (edge_count < 1 || cycle_now() < n)
      @(posedge core_clk);
  endtask

  // Moves to the next time with a fraction of 0.375 ps, which no clock edge has
  task automatic align();
    #(($floor($realtime) + 1.375) - $realtime);
  endtask

  // RESET RECORD
  realtime core_reset_on [0:63];
  realtime core_reset_off [0:63];
  int      core_resets = 0;
  realtime lane_reset_on [0:1][0:255];
  realtime lane_reset_off [0:1][0:255];
  int      lane_resets [0:1];
  realtime ring_reset_on [0:255];
  int      ring_resets = 0;
  realtime last_core_assert = -1.0e18;

  initial begin
    lane_resets[0] = 0;
    lane_resets[1] = 0;
  end

  task automatic core_reset_assert();
    align();
    core_reset_on[core_resets] = $realtime;
    core_reset_off[core_resets] = 1.0e18;
    core_resets = core_resets + 1;
    last_core_assert = $realtime;
    core_rst_n = 1'b0;
    on_core_reset();
  endtask

  task automatic core_reset_release();
    align();
    core_rst_n = 1'b1;
    core_reset_off[core_resets - 1] = $realtime;
  endtask

  task automatic lane_reset_assert(int lane);
    align();
    lane_reset_on[lane][lane_resets[lane]] = $realtime;
    lane_reset_off[lane][lane_resets[lane]] = 1.0e18;
    lane_resets[lane] = lane_resets[lane] + 1;
    if (lane == 0)
      l1_rst_n = 1'b0;
    else
      l2_rst_n = 1'b0;
  endtask

  task automatic lane_reset_release(int lane);
    align();
    if (lane == 0)
      l1_rst_n = 1'b1;
    else
      l2_rst_n = 1'b1;
    lane_reset_off[lane][lane_resets[lane] - 1] = $realtime;
  endtask

  task automatic ring_reset_assert();
    align();
    ring_reset_on[ring_resets] = $realtime;
    ring_resets = ring_resets + 1;
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    align();
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(realtime length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic lane_reset_pulse(int lane, realtime length);
    lane_reset_assert(lane);
    #(length);
    lane_reset_release(lane);
  endtask

  task automatic ring_reset_pulse(realtime length);
    ring_reset_assert();
    #(length);
    ring_reset_release();
  endtask

  // A sample launched in this window may be dropped or delayed by a reset
  function automatic bit lane_disturbed(int lane, realtime from_ps, realtime to_ps);
    realtime margin_before = 2.0 * 16667.0;
    realtime margin_after = 8.0 * 16667.0;
    for (int i = 0; i < lane_resets[lane]; i++)
      if (lane_reset_on[lane][i] - margin_before <= to_ps && lane_reset_off[lane][i] + margin_after >= from_ps)
        return 1'b1;
    for (int i = 0; i < core_resets; i++)
      if (core_reset_on[i] - margin_before <= to_ps && core_reset_off[i] + margin_after >= from_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  // Core reset or memory initialization overlaps the window
  function automatic bit core_busy(realtime from_ps, realtime to_ps);
    realtime initialization = 400.0 * core_period;
    for (int i = 0; i < core_resets; i++)
      if (core_reset_on[i] <= to_ps && core_reset_off[i] + initialization >= from_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  // Core reset covers the whole window
  function automatic bit core_held(realtime from_ps, realtime to_ps);
    for (int i = 0; i < core_resets; i++)
      if (core_reset_on[i] <= from_ps && core_reset_off[i] >= to_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit core_asserted_within(realtime from_ps, realtime to_ps);
    for (int i = 0; i < core_resets; i++)
      if (core_reset_on[i] >= from_ps && core_reset_on[i] <= to_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  // LANE ACCESS
  function automatic longint lane_first_written_after(int lane, realtime time_ps);
    return (lane == 0) ? lane1.first_written_after(time_ps) : lane2.first_written_after(time_ps);
  endfunction

  function automatic realtime lane_launch(int lane, longint index);
    return (lane == 0) ? lane1.launch_of(index) : lane2.launch_of(index);
  endfunction

  function automatic realtime lane_write(int lane, longint index);
    return (lane == 0) ? lane1.write_of(index) : lane2.write_of(index);
  endfunction

  function automatic logic [7:0] lane_value(int lane, longint index);
    return (lane == 0) ? lane1.launched(index) : lane2.launched(index);
  endfunction

  function automatic longint lane_oldest(int lane);
    return (lane == 0) ? lane1.oldest() : lane2.oldest();
  endfunction

  // Both lanes read only in odd cycles, and a read in cycle n puts the sample on the bus in cycle n + 2, so every sample
  // is on the bus in an odd cycle.
  function automatic bit read_slot_cycle(longint n);
    return n[0];
  endfunction

  // Bus cycle of a sample that can be read at the third rising core edge after its falling-edge write, or at the next
  // read slot
  function automatic longint predicted_bus_cycle(int lane, longint index);
    longint ready = longint'($floor((lane_write(lane, index) - e1_time) / core_period)) + 3;
    return read_slot_cycle(ready) ? ready : ready + 1;
  endfunction

  // Samples whose predicted bus cycle lies in [first, last). A sample ready in the even cycle before an odd bound waits
  // for the bound, so each bound counts from the even cycle at or below it.
  function automatic longint predicted_count(int lane, longint first, longint last);
    longint first_ready = read_slot_cycle(first) ? first - 1 : first;
    longint last_ready = read_slot_cycle(last) ? last - 1 : last;
    return lane_first_written_after(lane, cycle_start(last_ready - 4))
           - lane_first_written_after(lane, cycle_start(first_ready - 4));
  endfunction

  // RING ACCESS AND EXPECTED CONTENTS
  // Every mapped word with a known reset value holds a set of values it may hold, narrowed by each read.
  int          allowed_count [0:KEYS-1];
  logic [31:0] allowed_value [0:KEYS-1][0:MAX_ALLOWED-1];
  int          before_reset_count [0:KEYS-1];
  logic [31:0] before_reset_value [0:KEYS-1][0:MAX_ALLOWED-1];
  longint      write_end_cycle [0:KEYS-1];
  int          writes_in_flight [0:KEYS-1];
  bit          prior_known [0:KEYS-1];      // value before the last write, held until prior_until
  logic [31:0] prior_value [0:KEYS-1];
  longint      prior_until [0:KEYS-1];
  bit          loop_enabled [0:CHANNELS-1];
  bit          processed [0:65535];
  bit          void_when_lost [0:65535];   // a lost write that the core side cannot have taken
  logic [31:0] lambda_inv_known = 32'd66873;
  logic [31:0] rls_r_known = 32'd65536;

  function automatic int key_of(int hop, int address);
    return hop * 8192 + address;
  endfunction

  function automatic bit is_mapped(int hop, int address);
    if (hop == 0)
      return address <= 6;
    return address <= 16'h17F || address == 16'h200;
  endfunction

  function automatic bit is_tracked(int hop, int address);
    if (hop == 0)
      return address <= 4;
    if (address == 16'h200)
      return 1'b1;
    if (address < 16'h100) begin
      int word = address % 32;
      int channel = 7 * (hop - 1) + address / 32;
      if (address / 32 >= 7)
        return 1'b0;
      if (word == 10 || word == 11)
        return 1'b0;
      if (word >= 4 && word <= 7 && loop_enabled[channel])
        return 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] reset_value(int hop, int address);
    if (hop == 0) begin
      case (address)
        0: return TOP_ID;
        1: return 32'd137000;
        2: return 32'd66873;
        3: return 32'd65536;
        4: return 32'd1048576;
        default: return 32'd0;
      endcase
    end
    if (address == 16'h200)
      return CLUSTER_ID;
    if (address < 16'h100) begin
      int word = address % 32;
      if (address / 32 >= 7)
        return 32'd0;
      if (word == 1 || word == 3)
        return GB_RESET;
      if (word == 8)
        return GAINS_RESET;
      return 32'd0;
    end
    return 32'd0;
  endfunction

  // P_INIT is read at the initialization after a core reset, so that reset keeps it.
  bit powered = 1'b0;
  bit p_init_known = 1'b1;
  int p_init_value = 1048576;

  function automatic bit kept_by_core_reset(int hop, int address);
    return powered && hop == 0 && address == 4;
  endfunction

  function automatic void reset_expectations();
    int p_init_key = key_of(0, 4);
    p_init_known = !powered || (allowed_count[p_init_key] == 1 && writes_in_flight[p_init_key] == 0);
    p_init_value = powered ? int'(allowed_value[p_init_key][0]) : 1048576;
    for (int hop = 0; hop < 5; hop++)
      for (int address = 0; address < 8192; address++) begin
        int key = key_of(hop, address);
        before_reset_count[key] = powered ? allowed_count[key] : 0;
        for (int i = 0; i < allowed_count[key]; i++)
          before_reset_value[key][i] = allowed_value[key][i];
        if (kept_by_core_reset(hop, address))
          continue;
        allowed_count[key] = 1;
        allowed_value[key][0] = reset_value(hop, address);
        write_end_cycle[key] = -1;
        prior_known[key] = 1'b0;
      end
    for (int g = 0; g < CHANNELS; g++)
      loop_enabled[g] = 1'b0;
    lambda_inv_known = 32'd66873;
    rls_r_known = 32'd65536;
    powered = 1'b1;
  endfunction

  function automatic bit allowed_has(int key, logic [31:0] value);
    for (int i = 0; i < allowed_count[key]; i++)
      if (allowed_value[key][i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit held_before_reset(int key, logic [31:0] value);
    for (int i = 0; i < before_reset_count[key]; i++)
      if (before_reset_value[key][i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void allowed_add(int key, logic [31:0] value);
    if (!allowed_has(key, value) && allowed_count[key] == MAX_ALLOWED)
      fail($sformatf("bench keeps at most %0d possible values of word 0x%05h", MAX_ALLOWED, key));
    if (!allowed_has(key, value) && allowed_count[key] < MAX_ALLOWED) begin
      allowed_value[key][allowed_count[key]] = value;
      allowed_count[key] = allowed_count[key] + 1;
    end
  endfunction

  function automatic void allowed_set(int key, logic [31:0] value);
    allowed_count[key] = 1;
    allowed_value[key][0] = value;
  endfunction

  // A write still queued, or sent too late to have reached its node, cannot have changed the word before cycle n.
  function automatic bit sent_too_late(int id, int key, longint n);
    int hop = int'(ring.request_hop[id]);
    return !ring.request_write[id] || key_of(hop, int'(ring.request_address[id])) != key
           || cycle_at(ring.sent_time[id] + real'(52 * (hop + 1)) * ring.period_ps) >= n;
  endfunction

  function automatic bit writes_after(int key, longint n);
    foreach (ring.in_flight[i])
      if (!sent_too_late(ring.in_flight[i], key, n))
        return 1'b0;
    foreach (ring.finished[i])
      if (!sent_too_late(ring.finished[i], key, n))
        return 1'b0;
    return 1'b1;
  endfunction

  // Value a word had at the start of cycle n of this generation, if the bench knows it
  function automatic bit value_at_cycle(int hop, int address, longint n, output logic [31:0] value);
    int key = key_of(hop, address);
    value = '0;
    if (writes_in_flight[key] > 0 && !writes_after(key, n))
      return 1'b0;
    if (write_end_cycle[key] < n && allowed_count[key] == 1) begin
      value = allowed_value[key][0];
      return 1'b1;
    end
    if (prior_known[key] && n <= prior_until[key]) begin
      value = prior_value[key];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // EPOCH_LEN below 4096 is stored as 4096
  function automatic logic [31:0] stored_value(int hop, int address, logic [31:0] data);
    if (hop == 0 && address == 1 && data < 32'd4096)
      return 32'd4096;
    return data;
  endfunction

  function automatic int ring_access(int hop, bit write, int address, logic [31:0] data, realtime not_before);
    int id = ring.request(3'(hop), write, 13'(address), data, not_before);
    processed[id] = 1'b0;
    if (write && hop <= 4)
      writes_in_flight[key_of(hop, address)] = writes_in_flight[key_of(hop, address)] + 1;
    return id;
  endfunction

  function automatic int ring_write(int hop, int address, logic [31:0] data);
    return ring_access(hop, 1'b1, address, data, 0.0);
  endfunction

  function automatic int ring_read(int hop, int address);
    return ring_access(hop, 1'b0, address, 32'd0, 0.0);
  endfunction

  task automatic wait_request(int id);
    while (!processed[id])
      @(posedge ring_clk);
  endtask

  task automatic wait_ring_idle();
    while (ring.queued.size() > 0 || ring.in_flight.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  function automatic logic [1:0] status_of(int id);
    return ring.response[id][46:45];
  endfunction

  function automatic logic [31:0] data_of(int id);
    return ring.response[id][31:0];
  endfunction

  function automatic bit returned_done(int id);
    return ring.request_state[id] == 2 && ring.response[id][46:45] == 2'd1;
  endfunction

  always @(posedge ring_clk)
    while (ring.finished.size() > 0)
      finish_request(ring.finished.pop_front());

  function automatic void finish_request(int id);
    int hop = int'(ring.request_hop[id]);
    int address = int'(ring.request_address[id]);
    bit write = ring.request_write[id];
    logic [31:0] data = stored_value(int'(ring.request_hop[id]), int'(ring.request_address[id]), ring.request_data[id]);
    int key = key_of(hop > 4 ? 0 : hop, address);
    realtime sent = ring.sent_time[id];
    realtime back = $realtime;
    logic [1:0] status;
    logic [31:0] returned_data;
    bit tracked = hop <= 4 && is_tracked(hop, address);
    bit reset_inside;
    string what;

    processed[id] = 1'b1;
    if (write && hop <= 4) begin
      writes_in_flight[key] = writes_in_flight[key] - 1;
      if (tracked)
        prior_known[key] = 1'b0;
    end
    if (write)
      what = $sformatf("write %0d hop %0d address 0x%03h", id, hop, address);
    else
      what = $sformatf("read %0d hop %0d address 0x%03h", id, hop, address);

    // Lost packets
    if (ring.request_state[id] == 3) begin
      if (write && tracked && !void_when_lost[id]) begin
        allowed_add(key, data);
        write_end_cycle[key] = cycle_now();
      end
      return;
    end

    if (hop > 4)
      return;
    status = ring.response[id][46:45];
    returned_data = ring.response[id][31:0];
    back = ring.return_time[id];
    reset_inside = core_asserted_within(sent, back);

    // Status
    if (!is_mapped(hop, address)) begin
      if (status != 2'd2)
        fail($sformatf("%s to an unmapped address returned status %0d, expected error", what, status));
      return;
    end
    if (status == 2'd0 || status == 2'd3) begin
      fail($sformatf("%s returned status %0d", what, status));
      return;
    end
    if (status == 2'd2 && !core_busy(sent, back)) begin
      fail($sformatf("%s returned error status outside core reset and initialization", what));
      return;
    end
    if (status == 2'd1 && core_held(sent, back)) begin
      fail($sformatf("%s returned done although core reset was asserted for its whole flight", what));
      return;
    end

    // Contents
    if (write) begin
      if (tracked) begin
        if (status == 2'd1) begin
          if (reset_inside && kept_by_core_reset(hop, address)) begin
            allowed_set(key, data);
          end else if (reset_inside) begin
            allowed_set(key, reset_value(hop, address));
            allowed_add(key, data);
          end else begin
            // A node takes a packet only once it has all 52 bits, after every node ahead of it has done the same.
            longint earliest = cycle_at(sent + real'(52 * (hop + 1)) * ring.period_ps);
            prior_known[key] = allowed_count[key] == 1 && writes_in_flight[key] == 0
                               && write_end_cycle[key] < cycle_at(sent);
            prior_value[key] = allowed_value[key][0];
            prior_until[key] = earliest;
            allowed_set(key, data);
          end
        end else if (reset_inside && kept_by_core_reset(hop, address)) begin
          // The core side may have taken the write before the reset voided its acknowledge.
          allowed_add(key, data);
        end
        // The top node has the whole packet 53 ring cycles after its start bit and completes an access within 12.
        write_end_cycle[key] = (hop == 0) ? cycle_at(sent + 70.0 * ring.period_ps) : cycle_now();
      end
      if (hop >= 1 && address < 16'h100 && address % 32 == 9 && status == 2'd1)
        loop_enabled[7 * (hop - 1) + address / 32] = data[1];
    end else if (status == 2'd1 && tracked) begin
      // A read that met a core reset may have been performed on either side of it
      if (!(allowed_has(key, returned_data)
            || (reset_inside && !kept_by_core_reset(hop, address) && returned_data == reset_value(hop, address))
            || (reset_inside && held_before_reset(key, returned_data)))) begin
        string expected = "";
        for (int i = 0; i < allowed_count[key]; i++)
          expected = {expected, $sformatf(" 0x%08h", allowed_value[key][i])};
        fail($sformatf("%s sent at %0.3f ns returned 0x%08h, expected one of%s", what, sent / 1000.0, returned_data,
                       expected));
      end else if (!reset_inside && writes_in_flight[key] == 0) begin
        allowed_set(key, returned_data);
      end
    end
  endfunction

  // MEASUREMENT PORT
  bit      port_checks = 1'b1;
  // Each edge's byte is sampled a quarter meas_clk period (one core period) after the edge.
  realtime meas_last_edge = -1.0e18;
  bit      meas_seen_edge = 1'b0;
  int      frame_state = 0;                    // 0 idle, 1 in a frame, 2 after the last byte
  int      frame_count_bytes = 0;
  logic [7:0] frame_buffer [0:FRAME_BYTES-1];
  realtime frame_last_edge = 0.0;
  int      frames_seen = 0;                    // this generation
  int      frames_total = 0;
  int      meas_bytes = 0;

  // Changes of the data outputs are judged at the next meas_clk edge, so the check adds no time step of its own.
  realtime meas_changes [$];

  always @(meas_data or meas_frame)
    if (port_checks && core_rst_n === 1'b1 && $realtime - last_core_assert > 2000.0 && edge_count > 2)
      meas_changes.push_back($realtime);

  function automatic void check_meas_changes(realtime edge_time);
    while (meas_changes.size() > 0) begin
      realtime change = meas_changes.pop_front();
      if (change - meas_last_edge > 1000.0 && edge_time - change > 1000.0)
        fail($sformatf("meas_data or meas_frame changed at %0.3f ns, away from a meas_clk edge", change / 1000.0));
    end
  endfunction

  always @(meas_clk) begin
    realtime edge_time;
    bit rising;
    int reset_mark;
    edge_time = $realtime;
    rising = meas_clk === 1'b1;
    reset_mark = core_resets;
    check_meas_changes(edge_time);
    if (port_checks && core_rst_n === 1'b1 && edge_count >= 1 && edge_time - last_core_assert > 2000.0) begin
      longint n;
      realtime offset;
      n = cycle_of_edge(edge_time);
      offset = edge_time - cycle_start(n);
      if (offset < 0.0 || offset > 1000.0)
        fail($sformatf("meas_clk edge %0.3f ns away from the core_clk edge", offset / 1000.0));
      if (rising && (n % 4) != 0)
        fail($sformatf("meas_clk rises in cycle %0d, expected cycles with n mod 4 = 0", n));
      if (!rising && (n % 4) != 2)
        fail($sformatf("meas_clk falls in cycle %0d, expected cycles with n mod 4 = 2", n));
      if (meas_seen_edge && edge_time - meas_last_edge > 2.0 * core_period + 1000.0)
        fail($sformatf("meas_clk edge after a gap of %0.3f ns", (edge_time - meas_last_edge) / 1000.0));
      meas_last_edge = edge_time;
      meas_seen_edge = 1'b1;
      #(core_period);
      if (core_rst_n === 1'b1 && reset_mark == core_resets)
        meas_byte(rising, edge_time, meas_data, meas_frame);
    end else begin
      meas_last_edge = edge_time;
    end
  end

  // Idle and functional-mode outputs
  always @(posedge core_clk) begin
    if (port_checks) begin
      // A reset held from time 0 has no falling edge, so registers take it only at the first clock edge.
      if (core_rst_n === 1'b0 && $realtime - last_core_assert > 1000.0 + 1.5 * core_period) begin
        if (meas_clk !== 1'b0 || meas_data !== 8'h00 || meas_frame !== 1'b0)
          fail("measurement port is not low during core reset");
      end
      if (core_rst_n === 1'b1 && edge_count >= 24 && meas_seen_edge && $realtime - meas_last_edge > 2.5 * core_period)
        fail("meas_clk stopped while the core is out of reset");
      if (core_rst_n === 1'b1 && edge_count == 24 && !meas_seen_edge)
        fail("meas_clk did not start after core reset");
      if (scan_out !== 8'h00 && edge_count > 4)
        fail($sformatf("scan_out is 0x%02h in functional mode", scan_out));
    end
  end

  function automatic void meas_byte(bit rising, realtime edge_time, logic [7:0] data, logic frame);
    meas_bytes = meas_bytes + 1;
    if (frame === 1'b1) begin
      if (frame_state == 2) begin
        fail("meas_frame is still high after the 800th byte");
        frame_state = 0;
      end
      if (frame_state == 0) begin
        if (!rising)
          fail("a frame begins with a falling meas_clk edge");
        frame_state = 1;
        frame_count_bytes = 0;
      end
      frame_buffer[frame_count_bytes] = data;
      frame_count_bytes = frame_count_bytes + 1;
      if (frame_count_bytes == FRAME_BYTES) begin
        frame_last_edge = edge_time;
        frame_state = 2;
        frame_received();
      end
    end else begin
      if (frame === 1'bx || data !== 8'h00)
        fail($sformatf("meas_data is 0x%02h between frames", data));
      if (frame_state == 1)
        fail($sformatf("frame ended after %0d bytes", frame_count_bytes));
      frame_state = 0;
    end
  endfunction

  // FRAME CHECKS
  longint strobe [0:MAX_FRAMES];
  int     b_history [0:MAX_FRAMES][0:ESTIMATES-1];
  int     estimate_b [0:ESTIMATES-1];
  int     estimate_d [0:ESTIMATES-1];
  int     estimate_p00 [0:ESTIMATES-1];
  int     estimate_p01 [0:ESTIMATES-1];
  int     estimate_p11 [0:ESTIMATES-1];
  logic [31:0] last_raw [0:CHANNELS-1][0:3];
  bit     last_raw_valid [0:CHANNELS-1];
  logic [31:0] record_raw [0:MAX_FRAMES][0:CHANNELS-1][0:4];
  real    worst_latency = 0.0;
  longint worst_frame_cycles = 0;
  int     latency_checks = 0;
  int     phase_checks = 0;
  int     estimate_checks = 0;
  int     words_changed = 0;
  int     lane_switches = 0;

  // Workload expectations
  bit          compare_frames = 1'b0;
  int          expected_frames = 0;
  logic [7:0]  expected_bytes [0:MAX_FRAMES*FRAME_BYTES-1];
  int          compared_frames = 0;

  function automatic void on_core_reset();
    generation = generation + 1;
    frames_seen = 0;
    frame_state = 0;
    meas_seen_edge = 1'b0;
    strobe[0] = 0;
    for (int g = 0; g < CHANNELS; g++)
      last_raw_valid[g] = 1'b0;
    reset_expectations();
    for (int e = 0; e < ESTIMATES; e++) begin
      estimate_b[e] = 0;
      estimate_d[e] = 0;
      estimate_p00[e] = p_init_value;
      estimate_p01[e] = 0;
      estimate_p11[e] = p_init_value;
    end
  endfunction

  function automatic logic [31:0] frame_word(int index);
    return {frame_buffer[index + 3], frame_buffer[index + 2], frame_buffer[index + 1], frame_buffer[index]};
  endfunction

  function automatic int cluster_of(int g);
    return g / 7 + 1;
  endfunction

  function automatic int slot_address(int g, int word);
    return 32 * (g % 7) + word;
  endfunction

  // Slot table word at the loop pass of epoch boundary j (j = 0 stands for the reset state)
  function automatic bit word_at_pass(int g, int word, int j, output logic [31:0] value);
    if (j == 0) begin
      value = reset_value(cluster_of(g), slot_address(g, word));
      return 1'b1;
    end
    return value_at_cycle(cluster_of(g), slot_address(g, word), strobe[j], value);
  endfunction

  function automatic longint signed_sat32(logic signed [127:0] value);
    if (value > 128'sd2147483647)
      return 2147483647;
    if (value < -128'sd2147483648)
      return -2147483648;
    return longint'(value);
  endfunction

  function automatic longint clamp_gain(logic signed [127:0] value);
    if (value > 128'sd65536)
      return 65536;
    if (value < -128'sd65536)
      return -65536;
    return longint'(value);
  endfunction

  function automatic longint code_word_mod(longint value);
    longint r = value % CODE_WORD_MODULUS;
    return (r < 0) ? r + CODE_WORD_MODULUS : r;
  endfunction

  // Group-delay estimates (even e) take code phases modulo the code, phase estimates modulo one turn.
  function automatic void estimator_update(int e, int z);
    logic signed [127:0] p00 = 128'(signed'(estimate_p00[e]));
    logic signed [127:0] p01 = 128'(signed'(estimate_p01[e]));
    logic signed [127:0] p11 = 128'(signed'(estimate_p11[e]));
    logic signed [127:0] lambda = 128'($unsigned(lambda_inv_known));
    logic signed [127:0] q00;
    logic signed [127:0] q01;
    logic signed [127:0] q11;
    logic signed [127:0] noise;
    logic signed [127:0] s;
    logic signed [127:0] inverse;
    logic signed [127:0] k0;
    logic signed [127:0] k1;
    logic signed [127:0] error;
    logic signed [127:0] product;
    int bp;
    if (e % 2 == 0)
      bp = int'(code_word_mod(longint'($unsigned(estimate_b[e])) + longint'(estimate_d[e])));
    else
      bp = estimate_b[e] + estimate_d[e];
    q00 = 128'(signed'(signed_sat32(((p00 + 2 * p01 + p11) * lambda) >>> 16)));
    q01 = 128'(signed'(signed_sat32(((p01 + p11) * lambda) >>> 16)));
    q11 = 128'(signed'(signed_sat32((p11 * lambda) >>> 16)));
    noise = 128'($unsigned(rls_r_known));
    if (noise < 65536)
      noise = 65536;
    s = ((q00 > 0) ? q00 : 0) + noise;
    inverse = (128'sd1 <<< 32) / s;
    k0 = 128'(signed'(clamp_gain((q00 * inverse) >>> 16)));
    k1 = 128'(signed'(clamp_gain((q01 * inverse) >>> 16)));
    if (e % 2 == 0) begin
      longint wrapped = code_word_mod(longint'($unsigned(z)) - longint'($unsigned(bp)));
      error = 128'((wrapped >= CODE_WORD_MODULUS / 2) ? wrapped - CODE_WORD_MODULUS : wrapped);
    end else
      error = 128'(signed'(z - bp));
    product = (k0 * error) >>> 16;
    if (e % 2 == 0)
      estimate_b[e] = int'(code_word_mod(longint'($unsigned(bp)) + longint'(signed'(product[63:0]))));
    else
      estimate_b[e] = bp + int'(product[31:0]);
    product = (k1 * error) >>> 16;
    estimate_d[e] = estimate_d[e] + int'(product[31:0]);
    estimate_p00[e] = int'(signed_sat32(q00 - ((k0 * q00) >>> 16)));
    estimate_p01[e] = int'(signed_sat32(q01 - ((k0 * q01) >>> 16)));
    estimate_p11[e] = int'(signed_sat32(q11 - ((k1 * q01) >>> 16)));
  endfunction

  function automatic void frame_received();
    int j = frames_seen + 1;
    int epoch = j - 1;
    longint n_j;
    longint first;
    longint frame_cycles;
    logic [31:0] epoch_length;
    logic [31:0] words [0:CHANNELS-1][0:4];
    logic [31:0] raw [0:CHANNELS-1][0:3];
    int frame_b [0:ESTIMATES-1];
    int lane_count [0:1];

    frames_seen = j;
    frames_total = frames_total + 1;
    if (j > MAX_FRAMES - 1) begin
      fail("more frames than the bench keeps");
      return;
    end

    // HEADER
    n_j = longint'(frame_word(4));
    if (frame_buffer[0] != 8'hA5 || frame_buffer[1] != 8'h3C)
      fail($sformatf("frame %0d begins with 0x%02h 0x%02h", j, frame_buffer[0], frame_buffer[1]));
    if ({frame_buffer[3], frame_buffer[2]} != 16'(epoch))
      fail($sformatf("frame %0d carries epoch number %0d, expected %0d", j, {frame_buffer[3], frame_buffer[2]}, epoch));
    if ({frame_buffer[13], frame_buffer[12]} != 16'd800 || {frame_buffer[15], frame_buffer[14]} != 16'd0)
      fail($sformatf("frame %0d length field 0x%04h, reserved 0x%04h", j, {frame_buffer[13], frame_buffer[12]},
                     {frame_buffer[15], frame_buffer[14]}));
    if (j == 1) begin
      if (n_j != FIRST_STROBE)
        fail($sformatf("frame 1 strobe cycle %0d, expected %0d", n_j, FIRST_STROBE));
    end else if (value_at_cycle(0, 1, strobe[j - 1], epoch_length)) begin
      longint length = (epoch_length < 4096) ? 4096 : longint'(epoch_length);
      if (n_j != strobe[j - 1] + length)
        fail($sformatf("frame %0d strobe cycle %0d, expected %0d + %0d", j, n_j, strobe[j - 1], length));
    end
    strobe[j] = n_j;
    first = strobe[j - 1];
    lane_count[0] = int'({frame_buffer[9], frame_buffer[8]});
    lane_count[1] = int'({frame_buffer[11], frame_buffer[10]});

    // FRAME TIME
    frame_cycles = cycle_of_edge(frame_last_edge) - n_j;
    if (frame_cycles > worst_frame_cycles)
      worst_frame_cycles = frame_cycles;
    if (frame_cycles > MAX_FRAME_CYCLES || frame_cycles < 0)
      fail($sformatf("frame %0d last byte left %0d cycles after its strobe", j, frame_cycles));

    // WORKLOAD BYTES
    if (compare_frames && generation == 1 && j <= expected_frames) begin
      int differences = 0;
      for (int i = 0; i < FRAME_BYTES; i++)
        if (frame_buffer[i] !== expected_bytes[(j - 1) * FRAME_BYTES + i]) begin
          differences = differences + 1;
          if (differences <= 8)
            fail($sformatf("frame %0d byte %0d is 0x%02h, expected 0x%02h", j, i, frame_buffer[i],
                           expected_bytes[(j - 1) * FRAME_BYTES + i]));
        end
      if (differences > 8)
        fail($sformatf("frame %0d differs in %0d bytes", j, differences));
      compared_frames = compared_frames + 1;
    end

    // RECORDS
    for (int g = 0; g < CHANNELS; g++) begin
      for (int w = 0; w < 5; w++)
        words[g][w] = frame_word(16 + 20 * g + 4 * w);
      raw[g][0] = 32'(code_word_mod(longint'(words[g][0]) + ((j == 1) ? 0 : longint'($unsigned(b_history[j - 1][2 * g])))));
      raw[g][1] = words[g][1] + ((j == 1) ? 32'd0 : 32'(b_history[j - 1][2 * g + 1]));
      raw[g][2] = words[g][2];
      raw[g][3] = words[g][3];
      for (int w = 0; w < 4; w++) begin
        if (raw[g][w][7:0] != 8'h00)
          fail($sformatf("frame %0d channel %0d word %0d has low byte 0x%02h after removing the bias", j, g, w,
                         raw[g][w][7:0]));
        record_raw[j][g][w] = raw[g][w];
      end
      record_raw[j][g][4] = words[g][4];
    end

    // ESTIMATES
    for (int e = 0; e < ESTIMATES; e++)
      frame_b[e] = int'(frame_word(576 + 4 * e));
    if (j == 1) begin
      for (int e = 0; e < ESTIMATES; e++)
        if (frame_b[e] != 0)
          fail($sformatf("frame 1 estimate %0d is 0x%08h, expected the initial 0", e, frame_b[e]));
    end else begin
      logic [31:0] lambda_now;
      logic [31:0] noise_now;
      // An update with parameters the bench does not know leaves the drifts and covariances unknown until the next
      // core reset.
      bit known = value_at_cycle(0, 2, n_j, lambda_now) && value_at_cycle(0, 3, n_j, noise_now) && p_init_known;
      if (!known)
        p_init_known = 1'b0;
      lambda_inv_known = lambda_now;
      rls_r_known = noise_now;
      for (int e = 0; e < ESTIMATES; e++) begin
        estimator_update(e, int'(raw[e / 2][2 + e % 2]));
        if (known) begin
          estimate_checks = estimate_checks + 1;
          if (frame_b[e] != estimate_b[e])
            fail($sformatf("frame %0d estimate %0d b is 0x%08h, expected 0x%08h", j, e, frame_b[e], estimate_b[e]));
        end
        estimate_b[e] = frame_b[e];
      end
    end
    for (int e = 0; e < ESTIMATES; e++)
      b_history[j][e] = frame_b[e];

    // LANES
    for (int lane = 0; lane < 2; lane++)
      check_lane(j, lane, first, n_j, words, lane_count[lane]);

    // PHASES
    for (int g = 0; g < CHANNELS; g++) begin
      longint count = longint'(words[g][4][15:0]);
      for (int k = 0; k < 2; k++) begin
        logic [31:0] carrier_before;
        logic [31:0] carrier_after;
        logic [31:0] code_before;
        logic [31:0] code_after;
        logic [31:0] config_before;
        logic [31:0] config_after;
        longint code_now = longint'(raw[g][2 * k][31:8]);
        longint carrier_now = longint'(raw[g][2 * k + 1][31:8]);
        if (count == 65535)
          continue;
        if (epoch == 0) begin
          longint code_expected = ((count * longint'(GB_RESET)) >> 18) % CODE_MODULUS;
          phase_checks = phase_checks + 1;
          if (code_now != code_expected || carrier_now != 0)
            fail($sformatf("frame 1 channel %0d code %0d: code phase 0x%06h carrier 0x%06h, expected 0x%06h and 0 after %0d samples at reset frequencies",
                           g, k, code_now, carrier_now, code_expected, count));
        end else if (last_raw_valid[g]
                     && word_at_pass(g, 2 * k, epoch - 1, carrier_before) && word_at_pass(g, 2 * k, epoch, carrier_after)
                     && word_at_pass(g, 2 * k + 1, epoch - 1, code_before) && word_at_pass(g, 2 * k + 1, epoch, code_after)
                     && word_at_pass(g, 9, epoch - 1, config_before) && word_at_pass(g, 9, epoch, config_after)
                     && !config_before[1] && !config_after[1]) begin
          // Samples before the load cycle run on the old words and the rest on the new ones. The captured carrier
          // phase is phi - 3 F with the word of its own capture.
          longint old_samples = count;
          longint new_samples = 0;
          bit known = 1'b1;
          if (carrier_before != carrier_after || code_before != code_after) begin
            known = split_at_load(g, j, first, n_j, old_samples, new_samples) && old_samples + new_samples == count;
            words_changed = words_changed + (known ? 1 : 0);
          end
          if (known) begin
            longint step = (old_samples * longint'(code_before) + new_samples * longint'(code_after)) >> 18;
            longint code_delta = (code_now - longint'(last_raw[g][2 * k][31:8]) + CODE_MODULUS) % CODE_MODULUS;
            longint turn = (old_samples * longint'(carrier_before) + new_samples * longint'(carrier_after)
                            - 3 * (longint'(carrier_after) - longint'(carrier_before))) & 64'hFFFFFFFF;
            longint carrier_delta = (carrier_now - longint'(last_raw[g][2 * k + 1][31:8])) & 64'hFFFFFF;
            phase_checks = phase_checks + 1;
            if (code_delta != step % CODE_MODULUS && code_delta != (step + 1) % CODE_MODULUS)
              fail($sformatf("frame %0d channel %0d code %0d: code phase moved by %0d, expected %0d for %0d samples of 0x%08h and %0d of 0x%08h",
                             j, g, k, code_delta, step % CODE_MODULUS, old_samples, code_before, new_samples, code_after));
            if (carrier_delta != (turn >> 8) && carrier_delta != (((turn >> 8) + 1) & 64'hFFFFFF))
              fail($sformatf("frame %0d channel %0d code %0d: carrier phase moved by 0x%06h, expected 0x%06h for %0d samples of 0x%08h and %0d of 0x%08h",
                             j, g, k, carrier_delta, turn >> 8, old_samples, carrier_before, new_samples, carrier_after));
          end
        end
      end
      for (int w = 0; w < 4; w++)
        last_raw[g][w] = raw[g][w];
      last_raw_valid[g] = 1'b1;
    end
  endfunction

  // Lane selected by a channel at the start of the epoch after pass j, or -1
  function automatic int lane_at_pass(int g, int j);
    logic [31:0] value;
    if (!word_at_pass(g, 9, j, value))
      return -1;
    return int'(value[0]);
  endfunction

  // Load cycle of channel g in the epoch that starts at strobe first
  function automatic longint load_cycle(int g, longint first);
    return first + 128 + 40 * longint'(g % 7);
  endfunction

  // Samples of an epoch before and from the channel's load cycle, from the lanes it had, when the lanes ran
  // undisturbed
  function automatic bit split_at_load(int g, int j, longint first, longint last, output longint old_samples,
                                       output longint new_samples);
    int epoch = j - 1;
    int lane_first = (epoch == 0) ? 0 : lane_at_pass(g, epoch - 1);
    int lane_last = lane_at_pass(g, epoch);
    longint load = load_cycle(g, first);
    old_samples = 0;
    new_samples = 0;
    if (epoch == 0 || lane_first < 0 || lane_last < 0)
      return 1'b0;
    if (lane_disturbed(lane_first, cycle_start(first - 24), cycle_start(last))
        || lane_disturbed(lane_last, cycle_start(first - 24), cycle_start(last)))
      return 1'b0;
    old_samples = predicted_count(lane_first, first, load);
    new_samples = predicted_count(lane_last, load, last);
    return 1'b1;
  endfunction

  function automatic void check_lane(int j, int lane, longint first, longint last, logic [31:0] words [0:CHANNELS-1][0:4],
                                     int header_count);
    int epoch = j - 1;
    int reference = -1;
    bit disturbed = lane_disturbed(lane, cycle_start(first - 24), cycle_start(last));
    longint predicted = predicted_count(lane, first, last);
    for (int g = 0; g < CHANNELS; g++) begin
      int lane_first = (epoch == 0) ? 0 : lane_at_pass(g, epoch - 1);
      int lane_last = lane_at_pass(g, epoch);
      longint count = longint'(words[g][4][15:0]);
      if (lane_first == lane) begin
        if (reference < 0) begin
          reference = g;
        end else if (words[g][4][31:16] != words[reference][4][31:16]) begin
          fail($sformatf("frame %0d lane %0d: channel %0d reports first_tag 0x%02h first_offset %0d, channel %0d reports 0x%02h %0d",
                         j, lane + 1, g, words[g][4][31:24], words[g][4][23:16], reference, words[reference][4][31:24],
                         words[reference][4][23:16]));
        end
      end
      if (lane_last != lane || count == 65535)
        continue;
      if (count == 0 && words[g][4][31:16] != 16'h00FF)
        fail($sformatf("frame %0d lane %0d: channel %0d saw no sample but reports first_tag 0x%02h first_offset %0d", j,
                       lane + 1, g, words[g][4][31:24], words[g][4][23:16]));
      if (lane_first == lane) begin
        if (header_count != 65535 && (count > header_count + 1 || count + 1 < header_count))
          fail($sformatf("frame %0d lane %0d: channel %0d counted %0d samples, header says %0d", j, lane + 1, g, count,
                         header_count));
        if (count > predicted || (!disturbed && count < predicted))
          fail($sformatf("frame %0d lane %0d: channel %0d counted %0d samples, %0d were launched for cycles %0d to %0d", j,
                         lane + 1, g, count, predicted, first, last - 1));
      end else if (lane_first >= 0) begin
        // A channel that took this lane in the epoch counts the other lane's samples up to its load cycle.
        longint old_samples;
        longint new_samples;
        if (split_at_load(g, j, first, last, old_samples, new_samples)) begin
          lane_switches = lane_switches + 1;
          if (count != old_samples + new_samples)
            fail($sformatf("frame %0d channel %0d: counted %0d samples after its change to lane %0d in cycle %0d, expected %0d of lane %0d and %0d of lane %0d",
                           j, g, count, lane + 1, load_cycle(g, first), old_samples, lane_first + 1, new_samples, lane + 1));
        end
      end
    end
    if (reference >= 0)
      check_first_sample(j, lane, first, int'(words[reference][4][31:24]), int'(words[reference][4][23:16]), disturbed,
                         epoch == 0);
  endfunction

  function automatic void check_first_sample(int j, int lane, longint first, int tag, int offset, bit disturbed, bit opening);
    longint m;
    longint low;
    longint high;
    longint found = -1;
    real latency;
    if (offset == 255) begin
      if (!disturbed)
        fail($sformatf("frame %0d lane %0d: no sample in the first 255 cycles of the epoch", j, lane + 1));
      return;
    end
    m = first + longint'(offset);
    if (!read_slot_cycle(m))
      fail($sformatf("frame %0d lane %0d: first sample 0x%02h on the bus in cycle %0d, outside the read slots", j, lane + 1,
                     tag, m));

    // Candidates are the samples ready for the bus in cycle m - 1 or m.
    low = lane_first_written_after(lane, cycle_start(m - 5));
    high = lane_first_written_after(lane, cycle_start(m - 3));
    if (low < lane_oldest(lane)) begin
      fail($sformatf("frame %0d lane %0d: sample for cycle %0d is older than the launch log", j, lane + 1, m));
      return;
    end
    for (longint k = low; k < high; k++)
      if (lane_value(lane, k) == 8'(tag))
        found = k;
    if (found < 0) begin
      string candidates = "";
      for (longint k = low; k < high; k++)
        candidates = {candidates, $sformatf(" 0x%02h", lane_value(lane, k))};
      fail($sformatf("frame %0d lane %0d: first sample 0x%02h on the bus in cycle %0d, but the samples due then are%s",
                     j, lane + 1, tag, m, candidates));
      return;
    end
    // A sample is in the tone bank from cycle m + 4, a cycle after the satellite bank.
    latency = (cycle_start(m + 4) - lane_launch(lane, found)) / core_period;
    latency_checks = latency_checks + 1;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > real'(MAX_LATENCY))
      fail($sformatf("frame %0d lane %0d: latency %0.2f cycles", j, lane + 1, latency));
    if (!opening && found > lane_oldest(lane) && !disturbed && predicted_bus_cycle(lane, found - 1) >= first)
      fail($sformatf("frame %0d lane %0d: sample 0x%02h was due in cycle %0d of the epoch but the first reported is 0x%02h",
                     j, lane + 1, lane_value(lane, found - 1), predicted_bus_cycle(lane, found - 1), tag));
    if (opening)
      $display("generation %0d lane %0d: first sample launched %0.3f ns after core_rst_n rose, on the bus in cycle %0d",
               generation, lane + 1, (lane_launch(lane, found) - core_reset_off[core_resets - 1]) / 1000.0, m);
  endfunction

  // STARTUP
  task automatic start_clocks(bit random_phase, bit lanes = 1'b1);
    core_first_rise = 2000.0 + (random_phase ? real'(random_below(7299)) : 0.0);
    lane1.first_rise_ps = 1000.25 + (random_phase ? real'(random_below(16667)) : 0.0);
    lane2.first_rise_ps = 1000.25 + (random_phase ? real'(random_below(16667)) : 5000.0);
    ring.first_rise_ps = 10000.125 + (random_phase ? real'(random_below(100000)) : 0.0);

    // Counting lanes, lane 2 from 0x80
    lane2.count_base = 8'h80;
    clocks_on = 1'b1;
    lane1.running = lanes;
    lane2.running = lanes;
    ring.running = 1'b1;
  endtask

  // A front end that is switched off: both lanes in reset with their clocks stopped. Every lane edge costs the
  // simulation a pass over the design, so runs turn the lanes off where no check needs samples. The clocks restart
  // ten lane periods ahead of the release, so the write sides' reset synchronizers see it on running clocks.
  task automatic lanes_off();
    lane_reset_assert(0);
    lane_reset_assert(1);
    lane1.running = 1'b0;
    lane2.running = 1'b0;
  endtask

  task automatic lanes_on();
    lane1.running = 1'b1;
    lane2.running = 1'b1;
    #(10.0 * lane1.period_ps);
    lane_reset_release(0);
    lane_reset_release(1);
  endtask

  // All resets low from time 0, the others released at random times beyond their minimum lengths. The runs that start
  // this way check no samples, so the lane resets stay low and the lane clocks stopped.
  task automatic power_up();
    on_core_reset();
    core_reset_on[0] = 0.0;
    core_reset_off[0] = 1.0e18;
    core_resets = 1;
    lane_reset_on[0][0] = 0.0;
    lane_reset_on[1][0] = 0.0;
    lane_reset_off[0][0] = 1.0e18;
    lane_reset_off[1][0] = 1.0e18;
    lane_resets[0] = 1;
    lane_resets[1] = 1;
    last_core_assert = 0.0;
    #(100000.0 + real'(random_below(100000)));
    ring_reset_release();
    #(200000.0 + real'(random_below(100000)));
    core_reset_release();
  endtask

  task automatic wait_frames(int count);
    int mark = generation;
    while (frames_seen < count || generation != mark)
      @(posedge core_clk);
  endtask

  // TESTS
  // The model's counting case, compared byte for byte. Its lanes start shortly before the first strobe, partition 3
  // runs its loops, and words and lanes that change in epoch 1 take effect at the odd strobe n(2). The tests that
  // need loop passes follow in the same run, because every run spends a millisecond in epoch 0: ring resets during
  // loop passes, accesses aimed at the loop pass and the bias burst, lane resets, and a core reset during a frame.
  task automatic test_latency();
    case_name = "latency";
    test_workload();
    if (errors > 0)
      return;

    // The lanes go on counting past the case's files.
    lane1.from_table = 1'b0;
    lane2.from_table = 1'b0;
    lane2.count_base = 8'h80;
    lanes_off();
    ring_resets_in_loop_pass();
    aimed_accesses();
    lanes_on();
    lane_resets_and_frame_reset();
  endtask

  // Registers start from whatever power-up left, and every reset is released at its minimum length.
  task automatic random_start_and_resets();
    on_core_reset();
    core_reset_on[0] = 0.0;
    core_reset_off[0] = 1.0e18;
    core_resets = 1;
    last_core_assert = 0.0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_reset_on[lane][0] = 0.0;
      lane_reset_off[lane][0] = 1.0e18;
      lane_resets[lane] = 1;
    end
    ring_reset_on[0] = 0.0;
    ring_resets = 1;
    fork
      begin
        #(400000.0);
        core_reset_release();
      end
      begin
        #(400000.0);
        ring_reset_release();
      end
      begin
        #(70000.0);
        lane_reset_release(0);
      end
      begin
        #(70000.0);
        lane_reset_release(1);
      end
    join
  endtask

  // All four resets at their minimum lengths, starting within 100 ns of each other
  task automatic all_resets_together();
    fork
      begin
        #(real'(random_below(100000)));
        core_reset_pulse(400000.0);
      end
      begin
        #(real'(random_below(100000)));
        ring_reset_pulse(400000.0);
      end
      begin
        #(real'(random_below(100000)));
        lane_reset_pulse(0, 70000.0);
      end
      begin
        #(real'(random_below(100000)));
        lane_reset_pulse(1, 70000.0);
      end
    join
  endtask

  // Continuous reads of constant and configured words while resets come and go
  task automatic queue_reads(int count);
    int id;
    for (int i = 0; i < count; i++) begin
      int hop = random_below(5);
      if (hop == 0)
        id = ring_read(0, random_below(5));
      else if (i % 3 == 0)
        id = ring_read(hop, 16'h200);
      else
        id = ring_read(hop, 32 * random_below(7) + random_below(10));
    end
  endtask

  task automatic test_resets();
    int id;
    start_clocks(1'b1);
    random_start_and_resets();

    // The slot tables are initialized whatever address power-up left in the initialization counter
    for (int hop = 1; hop < 5; hop++) begin
      id = ring_read(hop, 0);
      id = ring_read(hop, 100);
    end
    queue_reads(6);
    wait_cycles(1000);
    lanes_off();
    wait_request(id);

    // Reads inside each partition's initialization after a long core reset
    initialization_window();

    // Core reset alone at its minimum length in mid-traffic, then all four together
    lanes_on();
    wait_cycles(longint'(3000 + random_below(3000)));
    queue_reads(8);
    #(real'(random_below(30000000)));
    core_reset_pulse(400000.0);
    queue_reads(4);
    #(real'(20000000 + random_below(20000000)));
    all_resets_together();

    // Ring resets alone, swept over the handshakes. The lanes are off once the first samples are in.
    wait_cycles(1500);
    lanes_off();
    reset_sweep(1'b0);
  endtask

  // Resets while frames are checked: lanes, ring, and last the core in the middle of a frame
  task automatic lane_resets_and_frame_reset();
    int empty_frame;
    longint length;

    // Lane resets alone, at their minimum length and longer, then a ring reset alone, all in mid-traffic
    wait_cycles(longint'(1000 + random_below(2000)));
    lane_reset_pulse(0, 70000.0);
    wait_cycles(longint'(1000 + random_below(2000)));
    lane_reset_pulse(1, 70000.0);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(longint'(500 + random_below(2500)));
      lane_reset_pulse(random_below(2), 70000.0 + real'(random_below(1500000)));
    end
    queue_reads(12);
    #(real'(20000000 + random_below(20000000)));
    ring_reset_pulse(400000.0);
    queue_reads(4);

    // Lane resets across a whole epoch leave its channels without a first sample, and the next epoch's first sample
    // comes after its offset has saturated.
    wait_frames(frames_seen + 1);
    empty_frame = frames_seen + 3;
    length = epoch_length();
    wait_until_cycle(strobe[frames_seen] + length - 300);
    fork
      lane_reset_pulse(0, (real'(length) + 700.0) * core_period);
      lane_reset_pulse(1, (real'(length) + 700.0) * core_period);
    join
    wait_frames(empty_frame);

    // Lane resets across a strobe, released 20 to 200 cycles after it, so that the epoch's first sample is the first
    // after the resets, at the same offset in every channel of its lane and within the latency bound.
    begin
      longint next = strobe_from(cycle_now() + 400);
      realtime hold = real'(320 + random_below(180)) * core_period;
      wait_until_cycle(next - 300);
      fork
        lane_reset_pulse(0, hold);
        lane_reset_pulse(1, hold);
      join
      wait_frames(frames_seen + 2);
    end

    // Core reset in the middle of a frame stops the port at once
    while (meas_frame !== 1'b1)
      @(posedge core_clk);
    wait_cycles(longint'(random_below(600)));
    core_reset_pulse(400000.0);
    queue_reads(4);
    wait_ring_idle();
  endtask

  // Epoch length from the last strobe on, which the bench must know
  function automatic longint epoch_length();
    logic [31:0] length;
    if (!value_at_cycle(0, 1, cycle_now(), length)) begin
      fail("EPOCH_LEN is not known");
      return 4096;
    end
    return (length < 32'd4096) ? 4096 : longint'(length);
  endfunction

  // First strobe at or after cycle n, while EPOCH_LEN stays as it is
  function automatic longint strobe_from(longint n);
    longint next = (frames_seen == 0) ? FIRST_STROBE : strobe[frames_seen];
    longint length = epoch_length();
    while (next < n)
      next = next + length;
    return next;
  endfunction

  // Reset sweep: a packet to hop 1 and one to hop 0, then a reset k ring cycles after the second one started, so the
  // packet to hop b has been in flight for 64 b + k cycles. The four partition nodes are one module, so the first
  // stands for all. The nodes take their accesses for k from about 20 to 60, and a ring reset below that only meets
  // packets on their way, so the ring side sweeps k = 18 .. 63. Its lost writes go to a few unused words of the
  // partition, so that few reads settle them. A core reset changes the returned status where it meets a handshake or
  // where the memory initialization that it starts ends as a packet arrives, at k near 6, 13, 20, 36, 55 and 62. The
  // core side sweeps these with three cycles to spare, because the other offsets only repeat a reset well before or
  // after the accesses.
  int sweep_keys [$];

  task automatic reset_sweep(bit core_side);
    int last;
    int keys_used [$];
    int packets = 2;
    int offsets [$];
    if (core_side) begin
      for (int k = 3; k <= 23; k++)
        offsets.push_back(k);
      for (int k = 33; k <= 39; k++)
        offsets.push_back(k);
      for (int k = 52; k <= 65; k++)
        offsets.push_back(k);
    end else begin
      for (int k = 18; k < 64; k++)
        offsets.push_back(k);
    end
    foreach (offsets[round]) begin
      int k = offsets[round];
      // A core reset loses no packet, so the next round starts while the last one drains.
      if (core_side) begin
        while (ring.queued.size() > 0)
          @(posedge ring_clk);
      end else begin
        wait_ring_idle();
      end
      while (keys_used.size() > 2 * packets)
        void'(keys_used.pop_front());
      for (int i = 0; i < packets; i++) begin
        int bucket = packets - 1 - i;
        int hop = bucket;
        bit write = ((i + k) % 2) == 0;
        int address;
        int key;
        int tries = 0;
        do begin
          if (hop == 0)
            address = write ? 4 : random_below(5);
          else if (write && !core_side)
            address = 32 * random_below(2) + 12 + random_below(2);
          else
            address = 32 * random_below(7) + random_below(9);
          key = key_of(hop, address);
          if (!write) begin
            foreach (sweep_keys[n])
              if (sweep_keys[n] / 8192 == hop && allowed_count[sweep_keys[n]] > 1 && tries < 4)
                key = sweep_keys[n];
            address = key % 8192;
          end
          tries = tries + 1;
        end while (((key inside {keys_used}) || writes_in_flight[key] > 0) && tries < 40);
        keys_used.push_back(key);
        if (write) begin
          last = ring_write(hop, address, $urandom);
          if (!(key inside {sweep_keys}))
            sweep_keys.push_back(key);
        end else begin
          last = ring_read(hop, address);
        end
      end
      while (ring.request_state[last] < 1)
        @(posedge ring_clk);
      while (ring.cycle < ring.sent_cycle[last] + longint'(k))
        @(posedge ring_clk);
      #(30000.0);
      if (core_side)
        core_reset_pulse(400000.0);
      else
        ring_reset_pulse(400000.0);
    end
    settle_writes();
  endtask

  // Every word that a lost or voided write may have changed is read until it is settled
  task automatic settle_writes();
    int id;
    for (int round = 0; round < 3; round++) begin
      wait_ring_idle();
      foreach (sweep_keys[n])
        if (allowed_count[sweep_keys[n]] > 1 && writes_in_flight[sweep_keys[n]] == 0)
          id = ring_read(sweep_keys[n] / 8192, sweep_keys[n] % 8192);
    end
    wait_ring_idle();
    foreach (sweep_keys[n])
      if (allowed_count[sweep_keys[n]] > 1)
        fail($sformatf("word hop %0d address 0x%03h was never settled by a read", sweep_keys[n] / 8192, sweep_keys[n] % 8192));
  endtask

  // Ring resets while a slot table write waits for the loop pass, which runs past cycle 368 of the epoch. The
  // write reaches its node near cycle 120, so the core side has not taken it and must never perform it. The nearest
  // and the farthest partition are tried.
  task automatic ring_resets_in_loop_pass();
    int id;
    for (int hop = 1; hop < 5; hop = hop + 3) begin
      realtime strobe_time;
      int address = 32 * random_below(7) + random_below(4);
      wait_ring_idle();
      strobe_time = cycle_start(strobe_from(cycle_now() + 300 + longint'((55 + hop * NODE_CYCLES) * 14)));
      id = aimed_access(hop, 1'b1, address, $urandom, strobe_time + 120.0 * core_period);
      void_when_lost[id] = 1'b1;
      while ($realtime < strobe_time + 250.0 * core_period)
        @(posedge core_clk);
      ring_reset_pulse(400000.0);
      id = ring_read(hop, address);
      queue_reads(2);
    end
    wait_ring_idle();
  endtask

  task automatic test_core_sweep();
    int id;
    start_clocks(1'b1, 1'b0);
    power_up();
    queue_reads(5);
    reset_sweep(1'b1);

    // Accesses that reach every node while core reset is held
    wait_ring_idle();
    core_reset_assert();
    for (int hop = 0; hop < 5; hop++)
      id = ring_access(hop, 1'b1, hop == 0 ? 4 : 32 * hop + 2, $urandom, $realtime + 1000000.0);
    #(80000000.0);
    core_reset_release();
    queue_reads(5);
    for (int hop = 1; hop < 5; hop++)
      id = ring_read(hop, 32 * hop + 2);
    id = ring_read(0, 4);
    wait_ring_idle();
    p_init_handshake();
  endtask

  // P_INIT HANDSHAKE
  // Each round writes P_INIT, starts a core reset a set time after the packet's start bit entered, and reads P_INIT back
  // once the memories are initialized. P_INIT is kept through the reset, so the read shows whether the core side took
  // the write. The acknowledge reaches the ring side through two ring_clk synchronizer stages, never before the second
  // ring edge after the take, and a reset that begins before that edge must return the error status. The take moves by
  // less than a core period from round to round, because the request rises on the same ring edge of every packet.
  task automatic p_init_handshake();
    int          writes [$];
    int          reads [$];
    realtime     offsets [$];
    logic [31:0] values [$];
    int          first_taken = -1;
    int          last_untaken = -1;
    int          judged = 0;
    realtime     window_end;

    // Resets 0.1 and 0.5 ring cycles after each edge around the node's take, about 53 cycles after the start bit
    for (int edge_index = 52; edge_index <= 56; edge_index++)
      for (int half = 0; half < 2; half++) begin
        realtime offset = (real'(edge_index) + (half == 0 ? 0.1 : 0.5)) * ring.period_ps;
        logic [31:0] value = 32'h00300000 + 32'h00000101 * 32'(writes.size() + 1);
        int write_id;
        while (ring.queued.size() > 0)
          @(posedge ring_clk);
        write_id = ring_write(0, 4, value);
        reads.push_back(ring_read(0, 4));
        while (ring.request_state[write_id] < 1)
          @(posedge ring_clk);
        #(ring.sent_time[write_id] + offset - $realtime);
        core_reset_pulse(400000.0);
        writes.push_back(write_id);
        offsets.push_back(offset);
        values.push_back(value);
      end
    wait_ring_idle();

    // Taken or not
    foreach (writes[i]) begin
      bit taken = returned_done(reads[i]) && data_of(reads[i]) == values[i];
      if (!returned_done(reads[i]))
        fail($sformatf("P_INIT read after the reset at %0.1f ring cycles did not complete", offsets[i] / ring.period_ps));
      if (status_of(writes[i]) == 2'd1 && !taken)
        fail($sformatf("P_INIT write returned done with the core reset at %0.1f ring cycles, but P_INIT reads 0x%08h",
                       offsets[i] / ring.period_ps, data_of(reads[i])));
      if (taken && first_taken < 0)
        first_taken = i;
      if (!taken && first_taken < 0)
        last_untaken = i;
    end
    if (first_taken < 0 || last_untaken < 0) begin
      fail("P_INIT rounds do not bracket the core side's take");
      return;
    end

    // Error status up to the second ring edge after the earliest possible take
    window_end = ($floor((offsets[last_untaken] - core_period) / ring.period_ps) + 2.0) * ring.period_ps;
    foreach (writes[i])
      if (i >= first_taken && offsets[i] < window_end) begin
        judged = judged + 1;
        if (status_of(writes[i]) != 2'd2)
          fail($sformatf("P_INIT write taken by the core side returned status %0d with the core reset at %0.1f ring cycles, before its acknowledge can cross at %0.1f",
                         status_of(writes[i]), offsets[i] / ring.period_ps, window_end / ring.period_ps));
      end
    if (judged == 0)
      fail("no P_INIT round began its reset between the take and the acknowledge");
    $display("P_INIT handshake: taken with the reset at %0.1f ring cycles, error status required before %0.1f (%0d rounds)",
             offsets[first_taken] / ring.period_ps, window_end / ring.period_ps, judged);
  endtask

  // Access to hop that reaches its node about at time. The top's entry register and receive take 55 ring cycles, and
  // every node forwards a packet a cycle after it has collected all 52 bits.
  localparam int NODE_CYCLES = 53;

  function automatic int aimed_access(int hop, bit write, int address, logic [31:0] data, realtime time_ps);
    realtime lead = real'(55 + hop * NODE_CYCLES) * ring.period_ps;
    return ring_access(hop, write, address, data, time_ps - lead);
  endfunction

  // INITIALIZATION WINDOW
  // One core reset for each partition, placed so that an ID read reaches the partition about halfway through its
  // 256-cycle slot table initialization, where it must return the error status. Each reset is held for 240 cycles, so
  // an initialization counter that kept counting through the reset would have only a few words left and take the read.
  // The reads leave 128 ring cycles apart because a packet that follows an access closely waits behind it.
  localparam int INIT_CYCLES = 256;
  localparam int WINDOW_RESET_CYCLES = 240;

  task automatic initialization_window();
    int reads [1:4];
    wait_ring_idle();
    for (int hop = 1; hop < 5; hop++)
      reads[hop] = ring_access(hop, 1'b0, 16'h200, 32'd0, $realtime + real'(128 * (hop - 1)) * ring.period_ps);
    for (int hop = 1; hop < 5; hop++) begin
      realtime arrival;
      realtime reset_start;
      while (ring.request_state[reads[hop]] < 1)
        @(posedge ring_clk);
      arrival = ring.sent_time[reads[hop]] + real'(55 + hop * NODE_CYCLES) * ring.period_ps;
      reset_start = arrival - real'(INIT_CYCLES / 2 + WINDOW_RESET_CYCLES) * core_period;
      if (reset_start < $realtime) begin
        fail($sformatf("initialization window: read of partition %0d left too late for its reset", hop - 1));
        return;
      end
      #(reset_start - $realtime);
      core_reset_pulse(real'(WINDOW_RESET_CYCLES) * core_period);
    end
    wait_ring_idle();
    for (int hop = 1; hop < 5; hop++)
      if (!(ring.request_state[reads[hop]] == 2 && status_of(reads[hop]) == 2'd2))
        fail($sformatf("partition %0d: ID read %0d cycles into the slot table initialization after a %0d-cycle core reset returned status %0d, expected error",
                       hop - 1, INIT_CYCLES / 2, WINDOW_RESET_CYCLES, status_of(reads[hop])));
  endtask

  localparam int AIMED_EPOCHS = 7;
  localparam int AIMED_LENGTH = 8192;
  int          aimed_write [0:MAX_FRAMES];
  int          aimed_read [0:MAX_FRAMES];
  logic [31:0] aimed_value [0:MAX_FRAMES];
  int          burst_read [0:MAX_FRAMES];
  int          prompt_read [0:MAX_FRAMES];
  int          phase_read [0:MAX_FRAMES];
  int          delay_read [0:MAX_FRAMES];
  int          dump_read [0:MAX_FRAMES][0:1];
  int          count_read [0:MAX_FRAMES];

  // Registers, unmapped addresses and packets that no node takes, in epoch 0
  task automatic test_slot_table();
    int id;
    int ids [$];
    start_clocks(1'b1, 1'b0);
    power_up();
    for (int hop = 0; hop < 5; hop++)
      id = ring_read(hop, hop == 0 ? 0 : 16'h200);
    id = ring_write(0, 2, 32'd67000);
    id = ring_write(0, 3, 32'd131072);
    id = ring_write(0, 4, 32'd900000);
    for (int w = 0; w < 14; w++)
      id = ring_read(3, 32 * 3 + w);
    id = ring_read(0, 7);
    id = ring_read(1, 16'h180);
    id = ring_write(2, 16'h201, 32'h12345678);
    id = ring_read(4, 16'h1FF);
    id = ring_access(5, 1'b0, 0, 32'hCAFE0005, 0.0);
    id = ring_access(6, 1'b1, 3, 32'hCAFE0006, 0.0);
    id = ring_access(7, 1'b0, 16'h200, 32'hCAFE0007, 0.0);
    for (int hop = 0; hop < 5; hop++)
      id = ring_read(hop, hop == 0 ? 2 : 32 * hop + 8);
    ids.push_back(ring_read(0, 6));
    ids.push_back(ring_read(0, 5));
    wait_ring_idle();
    if (!returned_done(ids[0]) || data_of(ids[0])[0] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h after initialization", data_of(ids[0])));
    if (!returned_done(ids[1]) || data_of(ids[1]) !== 32'd0)
      fail($sformatf("EPOCH_COUNT reads %0d before the first strobe", data_of(ids[1])));
  endtask

  // Accesses aimed at the loop pass and the bias burst of seven epochs of 8,192 cycles, with partition 0's loops on
  // and other estimator parameters. Each epoch has nine packets, which take 7,900 cycles of the ring.
  task automatic aimed_accesses();
    int id;
    int ids [$];
    int first;
    longint start;
    longint old_length = epoch_length();
    longint written;

    // The top registers take their new values 1,000 to 2,800 cycles after a strobe, well away from the next, so that
    // the bench knows which value every strobe saw.
    start = strobe_from(cycle_now() + 1000);
    id = aimed_access(0, 1'b1, 1, 32'(AIMED_LENGTH), cycle_start(start + 1000));
    id = aimed_access(0, 1'b1, 2, 32'd67000, cycle_start(start + 1900));
    id = aimed_access(0, 1'b1, 3, 32'd131072, cycle_start(start + 2800));
    for (int c = 0; c < 7; c++)
      id = ring_write(1, 32 * c + 9, 32'd2);
    wait_ring_idle();

    // The first strobe after EPOCH_LEN is taken keeps the old spacing. The aimed epochs begin at a strobe far enough
    // ahead for the first access to reach its node.
    written = write_end_cycle[key_of(0, 1)];
    start = strobe[frames_seen];
    first = frames_seen;
    while (start <= written) begin
      start = start + old_length;
      first = first + 1;
    end
    if (start - old_length >= prior_until[key_of(0, 1)])
      fail("EPOCH_LEN was written while a strobe came, so the bench does not know the next strobes");
    while (start < cycle_now() + 2000) begin
      start = start + AIMED_LENGTH;
      first = first + 1;
    end
    first = first + 1;

    // Queued ahead in time order
    for (int j = first; j < first + AIMED_EPOCHS; j++) begin
      realtime strobe_time = cycle_start(start + longint'(j - first + 1) * AIMED_LENGTH);
      int c = j % 7;
      int pass_delay = 40 * c + 40 + 13 * (j - first);
      aimed_value[j] = $urandom;
      aimed_write[j] = aimed_access(1, 1'b1, 32 * c + 4, aimed_value[j], strobe_time + real'(pass_delay) * core_period);
      aimed_read[j] = ring_read(1, 32 * c + 4);
      prompt_read[j] = ring_read(1, 16'h100 + 2 * (8 * c));
      burst_read[j] = aimed_access(2, 1'b0, 32 * c + 10, 32'd0,
                                   strobe_time + real'(1500 + 200 * (j - first)) * core_period);
      phase_read[j] = aimed_access(2, 1'b0, 32 * c + 11, 32'd0, strobe_time + 4200.0 * core_period);
      delay_read[j] = ring_read(2, 32 * c + 10);
      dump_read[j][0] = ring_read(2, 16'h100 + 2 * (8 * c + 3));
      dump_read[j][1] = ring_read(2, 16'h100 + 2 * (8 * c + 4) + (j % 2));
      count_read[j] = ring_read(0, 5);
    end
    wait_frames(first + AIMED_EPOCHS);
    wait_ring_idle();

    for (int j = first; j < first + AIMED_EPOCHS; j++) begin
      int c = j % 7;
      int g = 7 + c;
      logic [31:0] stepped_value;
      logic [31:0] old_delay = 32'(b_history[j - 1][2 * g]);
      logic [31:0] new_delay = 32'(b_history[j][2 * g]);
      logic [31:0] new_phase = 32'(b_history[j][2 * g + 1]);

      // Loop write-back must not undo a ring write. A write that lands before the strobe is taken by the pass, which
      // then adds its own step (IP and QP from dump word 0, ki from the reset gains).
      if (returned_done(prompt_read[j])) begin
        logic signed [15:0] in_phase = data_of(prompt_read[j])[31:16];
        logic signed [15:0] quadrature = data_of(prompt_read[j])[15:0];
        logic signed [63:0] error = (in_phase >= 0) ? 64'(quadrature) : -64'(quadrature);
        logic signed [63:0] step = (error <<< 16) >>> GAINS_RESET[12:8];
        stepped_value = aimed_value[j] + step[31:0];
      end else begin
        stepped_value = aimed_value[j];
      end
      if (!returned_done(aimed_write[j]) || !returned_done(aimed_read[j]) || !returned_done(prompt_read[j]))
        fail($sformatf("epoch %0d: aimed write or its read-back did not complete", j));
      else if (data_of(aimed_read[j]) === stepped_value && stepped_value !== aimed_value[j])
        $display("epoch %0d: the aimed write landed before the loop pass took the integrator", j);
      else if (data_of(aimed_read[j]) !== aimed_value[j])
        fail($sformatf("epoch %0d: integrator 0x%03h written as 0x%08h during the loop pass reads back 0x%08h, neither it nor 0x%08h after the loop step",
                       j, int'(ring.request_address[aimed_write[j]]), aimed_value[j], data_of(aimed_read[j]), stepped_value));

      // Applied biases against the frame of the same epoch boundary
      if (returned_done(burst_read[j]) && data_of(burst_read[j]) !== old_delay && data_of(burst_read[j]) !== new_delay)
        fail($sformatf("epoch %0d channel %0d: applied delay reads 0x%08h near the burst, expected 0x%08h or 0x%08h", j, g,
                       data_of(burst_read[j]), old_delay, new_delay));
      if (returned_done(phase_read[j]) && data_of(phase_read[j]) !== new_phase)
        fail($sformatf("epoch %0d channel %0d: applied phase reads 0x%08h, frame says 0x%08h", j, g, data_of(phase_read[j]),
                       new_phase));
      if (returned_done(delay_read[j]) && data_of(delay_read[j]) !== new_delay)
        fail($sformatf("epoch %0d channel %0d: applied delay reads 0x%08h, frame says 0x%08h", j, g, data_of(delay_read[j]),
                       new_delay));

      // Dump words 3 and 4 against the record of the same epoch
      if (returned_done(dump_read[j][0]) && data_of(dump_read[j][0])[15:0] !== record_raw[j][g][4][31:16])
        fail($sformatf("epoch %0d channel %0d: dump word 3 low half 0x%08h, record tag and offset 0x%04h", j, g,
                       data_of(dump_read[j][0]), record_raw[j][g][4][31:16]));
      if (j % 2 == 0 && returned_done(dump_read[j][1]) && (data_of(dump_read[j][1])[15:0] !== record_raw[j][g][4][15:0]
                                                          || data_of(dump_read[j][1])[31:16] !== record_raw[j][g][2][23:8]))
        fail($sformatf("epoch %0d channel %0d: dump word 4 low half 0x%08h, record count %0d tone code 0x%08h", j, g,
                       data_of(dump_read[j][1]), record_raw[j][g][4][15:0], record_raw[j][g][2]));
      if (j % 2 == 1 && returned_done(dump_read[j][1]) && (data_of(dump_read[j][1])[7:0] !== record_raw[j][g][2][31:24]
                                                          || data_of(dump_read[j][1])[31:8] !== record_raw[j][g][3][31:8]))
        fail($sformatf("epoch %0d channel %0d: dump word 4 high half 0x%08h, record tone phases 0x%08h 0x%08h", j, g,
                       data_of(dump_read[j][1]), record_raw[j][g][2], record_raw[j][g][3]));
      if (returned_done(count_read[j]) && data_of(count_read[j]) !== 32'(j))
        fail($sformatf("EPOCH_COUNT reads %0d in epoch %0d", data_of(count_read[j]), j));
      if (!returned_done(burst_read[j]) || !returned_done(phase_read[j]) || !returned_done(delay_read[j])
          || !returned_done(dump_read[j][0]) || !returned_done(dump_read[j][1]) || !returned_done(count_read[j]))
        fail($sformatf("epoch %0d: a bias, dump or count read did not complete", j));
    end
    $display("aimed accesses: %0d ring cycles round trip, node delay taken as %0d ring cycles", ring.round_trip_min,
             NODE_CYCLES);

    // Applied biases of a channel in every partition, read between a bias burst and the next strobe: the delays after
    // the last frame, the phases after the next. The farthest partition is read first, so that all four reads reach
    // their nodes within about 300 ring cycles of the first.
    for (int kind = 0; kind < 2; kind++) begin
      int frame;
      if (kind == 1)
        wait_frames(frames_seen + 1);
      frame = frames_seen;
      ids.delete();
      for (int hop = 4; hop > 0; hop--)
        ids.push_back(ring_read(hop, 32 * ((2 * hop + seed) % 7) + 10 + kind));
      if (kind == 1)
        id = ring_write(0, 1, 32'd4096);
      wait_ring_idle();
      foreach (ids[i]) begin
        int hop = int'(ring.request_hop[ids[i]]);
        int c = int'(ring.request_address[ids[i]]) / 32;
        int e = 2 * (7 * (hop - 1) + c) + kind;
        if (!returned_done(ids[i]))
          fail($sformatf("applied bias read of partition %0d channel %0d did not complete", hop - 1, c));
        else if (data_of(ids[i]) !== 32'(b_history[frame][e]))
          fail($sformatf("partition %0d channel %0d: applied %s reads 0x%08h, frame %0d says 0x%08h", hop - 1, c,
                         kind ? "phase" : "delay", data_of(ids[i]), frame, b_history[frame][e]));
      end
    end
  endtask

  // Model case: clocks, resets, configuration and lane bytes from tests/cases/workload, frames compared byte for byte
  logic [31:0] case_parameters [0:15];
  logic [31:0] case_ring [0:3*1024-1];

  string case_name = "workload";

  task automatic load_case();
    int id;
    int writes;
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 16; i++)
      case_parameters[i] = 32'd0;
    $readmemh({folder, "params.hex"}, case_parameters);
    if (case_parameters[0] == 32'd0) begin
      fail({folder, "params.hex is missing or empty"});
      return;
    end
    core_period = real'(case_parameters[0]) / 1000.0;
    core_first_rise = real'(case_parameters[1]) / 1000.0;
    lane1.period_ps = real'(case_parameters[2]) / 1000.0;
    lane1.first_rise_ps = real'(case_parameters[3]) / 1000.0;
    lane2.period_ps = real'(case_parameters[4]) / 1000.0;
    lane2.first_rise_ps = real'(case_parameters[5]) / 1000.0;
    expected_frames = int'(case_parameters[10]);
    writes = int'(case_parameters[11]);
    if (expected_frames < 1 || expected_frames > MAX_FRAMES - 2 || writes > 1024) begin
      fail({folder, "params.hex holds an unusable frame or write count"});
      return;
    end
    $readmemh({folder, "l1.hex"}, lane1.table_data);
    $readmemh({folder, "l2.hex"}, lane2.table_data);
    $readmemh({folder, "ring.hex"}, case_ring);
    $readmemh({folder, "frames.hex"}, expected_bytes);
    lane1.table_length = int'(case_parameters[12]);
    lane2.table_length = int'(case_parameters[12]);
    lane1.from_table = 1'b1;
    lane2.from_table = 1'b1;
    compare_frames = 1'b1;

    on_core_reset();
    core_reset_on[0] = 0.0;
    core_reset_off[0] = 1.0e18;
    core_resets = 1;
    lane_reset_on[0][0] = 0.0;
    lane_reset_on[1][0] = 0.0;
    lane_reset_off[0][0] = 1.0e18;
    lane_reset_off[1][0] = 1.0e18;
    lane_resets[0] = 1;
    lane_resets[1] = 1;
    last_core_assert = 0.0;
    clocks_on = 1'b1;
    ring.running = 1'b1;

    // The lane clocks start 20 periods ahead of the lane release, which is in ps.
    fork
      begin
        realtime lane_release = real'(case_parameters[7]);
        if (lane_release > 20.0 * lane1.period_ps)
          #(lane_release - 20.0 * lane1.period_ps);
        lane1.running = 1'b1;
        lane2.running = 1'b1;
        #(lane_release - $realtime);
        l1_rst_n = 1'b1;
        l2_rst_n = 1'b1;
        lane_reset_off[0][0] = $realtime;
        lane_reset_off[1][0] = $realtime;
      end
    join_none
    fork
      begin
        #(real'(case_parameters[6]) / 1000.0);
        core_rst_n = 1'b1;
        core_reset_off[0] = $realtime;
      end
      begin
        #(real'(case_parameters[8]) / 1000.0);
        ring_rst_n = 1'b1;
      end
    join
    #(10000000.0);
    for (int i = 0; i < writes; i++)
      id = ring_write(int'(case_ring[3 * i]), int'(case_ring[3 * i + 1]), case_ring[3 * i + 2]);
    send_later_writes(folder);
  endtask

  // Writes of a later epoch e reach their nodes 700 + 1,200 i cycles after the strobe n(e), after its loop pass has
  // taken the words, and must have returned before n(e + 1).
  localparam int LATER_MAX = 16;
  int          later_count = 0;
  int          later_id [0:LATER_MAX-1];
  int          later_epoch [0:LATER_MAX-1];
  logic [31:0] case_later [0:4*LATER_MAX-1];

  function automatic longint case_strobe(int epoch);
    longint length = (case_parameters[9] < 32'd4096) ? 4096 : longint'(case_parameters[9]);
    return (epoch == 0) ? 0 : FIRST_STROBE + longint'(epoch - 1) * length;
  endfunction

  task automatic send_later_writes(string folder);
    later_count = int'(case_parameters[13]);
    if (later_count > LATER_MAX) begin
      fail({folder, "params.hex holds too many later writes"});
      return;
    end
    if (later_count > 0)
      $readmemh({folder, "later.hex"}, case_later);
    for (int i = 0; i < later_count; i++) begin
      int epoch = int'(case_later[4 * i]);
      realtime arrival = cycle_start(case_strobe(epoch) + 700 + 1200 * longint'(i));
      later_epoch[i] = epoch;
      later_id[i] = aimed_access(int'(case_later[4 * i + 1]), 1'b1, int'(case_later[4 * i + 2]), case_later[4 * i + 3],
                                 arrival);
    end
  endtask

  function automatic void check_later_writes();
    for (int i = 0; i < later_count; i++) begin
      int id = later_id[i];
      int hop = int'(ring.request_hop[id]);
      realtime arrival = ring.sent_time[id] + real'(55 + hop * NODE_CYCLES - 2) * ring.period_ps;
      if (!returned_done(id))
        fail($sformatf("later write %0d to hop %0d did not return done", i, hop));
      else if (arrival < cycle_start(case_strobe(later_epoch[i]))
               || ring.return_time[id] >= cycle_start(case_strobe(later_epoch[i] + 1)))
        fail($sformatf("later write %0d to hop %0d was not performed inside epoch %0d", i, hop, later_epoch[i]));
    end
  endfunction

  task automatic test_workload();
    void'($value$plusargs("case=%s", case_name));
    load_case();
    if (errors > 0)
      return;
    wait_frames(expected_frames);
    check_later_writes();
    $display("case %s: %0d frames compared byte for byte", case_name, compared_frames);
    if (compared_frames != expected_frames)
      fail($sformatf("compared %0d frames of %0d", compared_frames, expected_frames));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "core_sweep": test_core_sweep();
      "slot_table": test_slot_table();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // WATCHDOG AND VERDICT
  real watchdog_ms = 6.0;

  initial begin
    real period_ns = 7.299;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    void'($value$plusargs("max_print=%d", max_print));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns * 1000.0;
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period / 1000.0);
    run_test();
    finish_run();
  end

  initial begin
    #1.0;
    #(watchdog_ms * 1.0e9);
    fail($sformatf("watchdog: test did not finish within %0.1f ms of simulated time", watchdog_ms));
    finish_run();
  end

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("frames %0d, latency checks %0d, phase checks %0d, estimate checks %0d, ring requests %0d (lost %0d), round trip %0d to %0d ring cycles",
             frames_total, latency_checks, phase_checks, estimate_checks, ring.requests, ring.lost, ring.round_trip_min,
             ring.round_trip_max);
    $display("worst latency %0.2f cycles, worst frame time %0d cycles", worst_latency, worst_frame_cycles);
    $display("phase checks across a word change %0d, sample counts across a lane change %0d", words_changed, lane_switches);
    if (test_name == "workload") begin
      $display("FIGURE frame_cycles %0d", worst_frame_cycles);
      $display("FIGURE latency_cycles %0d", int'($ceil(worst_latency)));
    end
    if (ring.errors > 0)
      fail($sformatf("%0d ring errors", ring.errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
