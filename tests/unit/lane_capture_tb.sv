// Lane FIFO timing, read slots and resets over random clock phases and lane rates.
`timescale 1ns / 1ps

module lane_capture_tb;

  // CLOCKS
  localparam real CoreHalf = 3.6495;

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic lane_run = 1'b0;
  real  lane_half = 8.3335;
  real  lane_shift = 0.0;

  always begin
    #(CoreHalf);
    core_clk = ~core_clk;
  end

  always begin
    #(lane_half + lane_shift);
    lane_shift = 0.0;
    if (lane_run) begin
      lane_clk = ~lane_clk;
    end
  end

  // DEVICE
  logic       lane_rst_pin_n;
  logic       core_rst_pin_n;
  logic       core_rst_n;
  logic [7:0] lane_data = 8'd0;
  logic       read_slot;
  logic       read_valid;
  logic [7:0] read_data;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // Read slots in odd cycles, as the top drives them. Cycle 0 begins at the edge that releases the synchronized reset.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      read_slot <= 1'b0;
    else
      read_slot <= ~read_slot;
  end

  lane_capture dut (
    .lane_clk       (lane_clk),
    .lane_rst_pin_n (lane_rst_pin_n),
    .lane_data      (lane_data),
    .core_clk       (core_clk),
    .core_rst_pin_n (core_rst_pin_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .read_slot      (read_slot),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  // LANE DATA
  // A counter launched on the rising edge, unknown from 0.3 ns to 1.5 ns after it.
  logic [7:0] counter = 8'd0;

  always @(posedge lane_clk) begin
    #0.3;
    lane_data = 8'bx;
    #1.2;
    counter = counter + 8'd1;
    lane_data = counter;
  end

  // REFERENCE QUEUE
  // Each write is kept with the index of the third core edge after it.
  int   core_edges = 0;
  realtime last_core_edge = 0.0;
  logic [7:0] queue_data [$];
  int   queue_ready [$];
  int   queue_tie [$];
  realtime queue_time [$];
  int   last_read = -10;
  int   errors = 0;
  int   reads = 0;
  int   delayed_reads = 0;
  int   full_cycles = 0;
  int   occupancy_at_reset [0:8];
  bit   slot_at_edge [0:255];   // read_slot just before each edge, by edge index mod 256

  // A write in the same time step as a core edge may be taken by that edge or the next one.
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    last_core_edge = $realtime;
    slot_at_edge[core_edges % 256] = (read_slot === 1'b1);
    if (queue_time.size() > 0 && queue_time[queue_time.size() - 1] == $realtime) begin
      queue_tie[queue_tie.size() - 1] = 1;
    end
  end

  always @(negedge lane_clk) begin
    if (dut.write_rst_n === 1'b1 && dut.full === 1'b0) begin
      queue_data.push_back(lane_data);
      queue_ready.push_back(core_edges + 3);
      queue_tie.push_back(last_core_edge == $realtime);
      queue_time.push_back($realtime);
    end
    if (dut.full === 1'b1) begin
      full_cycles = full_cycles + 1;
    end
  end

  // Either pin empties the FIFO at once.
  always @(negedge lane_rst_pin_n or negedge core_rst_pin_n) begin
    occupancy_at_reset[queue_data.size() > 8 ? 8 : queue_data.size()]++;
    queue_data.delete();
    queue_ready.delete();
    queue_tie.delete();
    queue_time.delete();
  end

  // First edge from the given one, up to the present, whose cycle was a read slot
  function automatic int next_slot_edge(int from);
    for (int edge_index = from; edge_index <= core_edges; edge_index++)
      if (edge_index > core_edges - 256 && slot_at_edge[edge_index % 256])
        return edge_index;
    return core_edges + 1;
  endfunction

  // READ CHECK
  // The read is decided from the values just before the edge, so a reset right after the edge
  // cannot take the sample from the reference first.
  always @(posedge core_clk) begin
    int         expected;
    int         earliest;
    logic       take;
    logic [7:0] expected_data;
    int         expected_ready;
    int         expected_tie;
    take = (dut.read_enable === 1'b1);
    if (take && read_slot !== 1'b1) begin
      $display("ERROR %0t: read enable outside a read slot", $realtime);
      errors++;
    end
    if (take) begin
      if (queue_data.size() == 0) begin
        $display("ERROR %0t: read with nothing written", $realtime);
        errors++;
        take = 1'b0;
      end else begin
        expected_data = queue_data.pop_front();
        expected_ready = queue_ready.pop_front();
        expected_tie = queue_tie.pop_front();
        void'(queue_time.pop_front());
      end
    end
    #0.1;
    if (dut.read_rst_n !== 1'b1 && dut.read_enable === 1'b1) begin
      $display("ERROR %0t: read enable while the read side is in reset", $realtime);
      errors++;
    end
    if (read_valid === 1'b1) begin
      reads++;
      if (!slot_at_edge[core_edges % 256]) begin
        $display("ERROR %0t: read of %0d outside a read slot", $realtime, read_data);
        errors++;
      end
      if (!take) begin
        $display("ERROR %0t: unexpected read of %0d", $realtime, read_data);
        errors++;
      end else begin
        // the first read slot at or after the sample is visible, behind the previous read
        earliest = (expected_ready > last_read + 1) ? expected_ready : last_read + 1;
        expected = next_slot_edge(earliest);
        if (expected > expected_ready)
          delayed_reads++;
        if (read_data !== expected_data) begin
          $display("ERROR %0t: read %0d, expected %0d", $realtime, read_data, expected_data);
          errors++;
        end
        if (core_edges != expected && !(expected_tie && (core_edges == next_slot_edge(earliest - 1) ||
            core_edges == next_slot_edge(earliest + 1)))) begin
          $display("ERROR %0t: sample %0d read at edge %0d, expected %0d", $realtime, read_data,
                   core_edges, expected);
          errors++;
        end
      end
      if (core_edges - last_read < 2) begin
        $display("ERROR %0t: reads one cycle apart", $realtime);
        errors++;
      end
      last_read = core_edges;
    end else if (take && core_rst_n === 1'b1) begin
      $display("ERROR %0t: read of %0d missing", $realtime, expected_data);
      errors++;
    end
  end

  // SEQUENCE
  task automatic traffic(input int lane_cycles);
    repeat (lane_cycles) @(posedge lane_clk);
  endtask

  task automatic random_wait(input real span);
    #($urandom_range(0, int'(span * 1000.0)) / 1000.0);
  endtask

  task automatic drain;
    lane_run = 1'b0;
    repeat (30) @(posedge core_clk);
    if (queue_data.size() != 0) begin
      $display("ERROR %0t: %0d samples left unread", $realtime, queue_data.size());
      errors++;
      queue_data.delete();
      queue_ready.delete();
      queue_tie.delete();
    queue_time.delete();
    end
  endtask

  int seed;
  int start_seed;
  int runs;
  int lane_ps;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("runs=%d", runs)) runs = 40;
    lane_rst_pin_n = 1'b0;
    core_rst_pin_n = 1'b0;
    start_seed = seed;
    void'($urandom(seed));
    for (int run = 0; run < runs; run++) begin
      // Mostly the 60 MHz lane, some faster than the read rule allows so the FIFO fills.
      case (run % 4)
        0, 1: lane_ps = 16667;
        2: lane_ps = $urandom_range(13000, 14400);
        default: lane_ps = $urandom_range(15200, 20000);
      endcase
      lane_half = lane_ps / 2000.0;
      lane_shift = $urandom_range(0, lane_ps) / 1000.0;

      // power-up with both resets
      lane_rst_pin_n = 1'b0;
      core_rst_pin_n = 1'b0;
      lane_run = 1'b1;
      random_wait(400.0);
      #400;
      fork
        begin random_wait(50.0); lane_rst_pin_n = 1'b1; end
        begin random_wait(50.0); core_rst_pin_n = 1'b1; end
      join
      traffic($urandom_range(60, 200));

      // lane reset alone, minimum length
      random_wait(20.0);
      lane_rst_pin_n = 1'b0;
      #70;
      lane_rst_pin_n = 1'b1;
      traffic($urandom_range(5, 100));

      // core reset alone, minimum length
      random_wait(20.0);
      core_rst_pin_n = 1'b0;
      #400;
      core_rst_pin_n = 1'b1;
      traffic($urandom_range(5, 100));

      // a short lane reset right after release, then both together
      random_wait(20.0);
      lane_rst_pin_n = 1'b0;
      #70;
      lane_rst_pin_n = 1'b1;
      traffic($urandom_range(1, 6));
      random_wait(20.0);
      core_rst_pin_n = 1'b0;
      lane_rst_pin_n = 1'b0;
      #400;
      lane_rst_pin_n = 1'b1;
      random_wait(30.0);
      core_rst_pin_n = 1'b1;
      traffic($urandom_range(20, 100));
      drain();
    end

    $display("reads %0d, delayed to a read slot %0d, lane cycles with the FIFO full %0d", reads,
             delayed_reads, full_cycles);
    $write("occupancy at reset:");
    for (int i = 0; i <= 8; i++) $write(" %0d", occupancy_at_reset[i]);
    $write("\n");
    if (reads < runs * 100 || delayed_reads == 0 || full_cycles == 0) begin
      $display("ERROR: traffic too thin to check the read slots and the full FIFO");
      errors++;
    end
    if (errors == 0) $display("PASS lane_capture_tb seed %0d", start_seed);
    else $display("FAIL lane_capture_tb seed %0d: %0d errors", start_seed, errors);
    $finish;
  end

endmodule
