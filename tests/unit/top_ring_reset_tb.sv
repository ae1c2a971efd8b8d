// Core resets around each ring edge of a hop 0 access, against a twin node that sees no core reset.
`timescale 1ns / 1ps

module top_ring_reset_tb;

  // CLOCKS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  always #50 ring_clk = ~ring_clk;

  // The seed sets the phase of core_clk against ring_clk.
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(($urandom(phase_seed) % 7000) / 1000.0);
    forever #3.6495 core_clk = ~core_clk;
  end

  // SYSTEMS
  // Both get the same ring input and clocks. Only the first gets the core resets of the trials.
  logic ring_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic steady_core_rst_pin_n = 1'b0;
  logic ring_in = 1'b0;
  logic node_out;
  logic steady_node_out;
  logic access;

  top_ring_system u_reset (
    .ring_clk       (ring_clk),
    .core_clk       (core_clk),
    .ring_rst_pin_n (ring_rst_pin_n),
    .core_rst_pin_n (core_rst_pin_n),
    .ring_in        (ring_in),
    .node_out       (node_out),
    .access         (access)
  );

  top_ring_system u_steady (
    .ring_clk       (ring_clk),
    .core_clk       (core_clk),
    .ring_rst_pin_n (ring_rst_pin_n),
    .core_rst_pin_n (steady_core_rst_pin_n),
    .ring_in        (ring_in),
    .node_out       (steady_node_out),
    .access         ()
  );

  // RECEIVERS
  // node_out is launched on the falling edge, so the value seen at rising edge m is the transmit
  // register's top bit after edge m - 1. Each packet keeps the edge at which it was loaded.
  int          ring_cycles = 0;
  logic [51:0] shift [2];
  int          remaining [2] = '{0, 0};
  int          loaded_edge [2];
  logic [51:0] packets [2][$];
  int          packet_edges [2][$];

  // FIRST-EDGE CHECK
  // Until the ring side has seen the reset through its synchronizer, both nodes must do the same.
  // The last compared sample, at edge first_edge + 1, shows what the node did at first_edge.
  bit          comparing = 1'b0;
  int          first_edge = 0;
  int          errors = 0;
  int          first_edge_errors = 0;
  string       trial_name;

  task automatic receive(input int side, input logic bit_value);
    if (remaining[side] > 0) begin
      shift[side] = {shift[side][50:0], bit_value};
      remaining[side]--;
      if (remaining[side] == 0) begin
        packets[side].push_back(shift[side]);
        packet_edges[side].push_back(loaded_edge[side]);
      end
    end else if (bit_value === 1'b1) begin
      shift[side] = 52'd1;
      remaining[side] = 51;
      loaded_edge[side] = ring_cycles - 1;
    end else if (bit_value !== 1'b0 && ring_rst_pin_n === 1'b1) begin
      $display("ERROR %s: node_out unknown at %0t", trial_name, $realtime);
      errors++;
    end
  endtask

  always @(posedge ring_clk) begin
    ring_cycles++;
    if (comparing && (first_edge == 0 || ring_cycles <= first_edge + 1) && node_out !== steady_node_out) begin
      if (first_edge == 0) begin
        $display("ERROR %s: node_out differs from the steady node's before the core reset", trial_name);
      end else begin
        $display("ERROR %s: node_out differs from the steady node's after ring edge %0d of the reset (1 is the first)",
                 trial_name, ring_cycles - first_edge);
      end
      errors++;
      first_edge_errors++;
      comparing = 1'b0;
    end
    receive(0, node_out);
    receive(1, steady_node_out);
  end

  // Core accesses of the node under reset since the trial began, sampled mid-cycle.
  int accesses = 0;

  always @(negedge core_clk) begin
    if (access === 1'b1) accesses++;
  end

  // DRIVER
  function automatic logic [51:0] packet(input logic [2:0] hop, input logic write, input logic [1:0] status,
                                         input logic [12:0] addr, input logic [31:0] data);
    return {1'b1, hop, write, status, addr, data};
  endfunction

  localparam logic [1:0] Done = 2'd1;
  localparam logic [1:0] Error = 2'd2;

  int sent_edge;

  // The driver changes ring_in 45 ns after a rising edge.
  task automatic send(input logic [51:0] bits);
    @(posedge ring_clk);
    sent_edge = ring_cycles;
    for (int i = 51; i >= 0; i--) begin
      #45 ring_in = bits[i];
      @(posedge ring_clk);
    end
    #45 ring_in = 1'b0;
  endtask

  task automatic drain;
    repeat (80) @(posedge ring_clk);
  endtask

  task automatic clear;
    for (int side = 0; side < 2; side++) begin
      packets[side].delete();
      packet_edges[side].delete();
    end
  endtask

  // Both nodes serve a read of ID with the same single answer.
  int checks = 0;

  task automatic read_id(input string name);
    logic [51:0] want;
    want = packet(3'd7, 1'b0, Done, 13'h000, 32'h52534C47);
    clear();
    send(packet(3'd0, 1'b0, 2'd0, 13'h000, 32'h0));
    drain();
    checks++;
    for (int side = 0; side < 2; side++) begin
      if (packets[side].size() != 1 || packets[side][0] !== want) begin
        $display("ERROR %s: %0d packets from the %s node, first %h, expected %h", name, packets[side].size(),
                 side == 0 ? "reset" : "steady", packets[side].size() ? packets[side][0] : 52'd0, want);
        errors++;
      end
    end
  endtask

  // TRIAL
  // A hop 0 access, and a core reset at offset_ps from ring edge sent_edge + delay. Offsets lie
  // within one period either way and are never 0, so the first ring edge after the fall is well defined.
  int error_answers = 0;
  int done_answers = 0;

  task automatic trial(input int kind, input int delay, input int offset_ps);
    logic [51:0] request;
    logic [51:0] error_answer;
    logic [51:0] answer;
    logic [51:0] steady_answer;
    int          steady_edge;
    logic        write;
    logic [12:0] addr;
    logic [31:0] data;

    write = kind == 2;
    addr = kind == 0 ? 13'h000 : (kind == 1 ? 13'h007 : 13'h002);
    data = 32'($urandom);
    request = packet(3'd0, write, 2'd0, addr, data);
    error_answer = packet(3'd7, write, Error, addr, data);
    $sformat(trial_name, "kind %0d edge %0d offset %0d ps", kind, delay, offset_ps);
    clear();
    accesses = 0;
    first_edge = 0;
    comparing = 1'b1;

    fork
      send(request);
      begin
        @(posedge ring_clk);
        repeat (delay - (offset_ps < 0 ? 1 : 0)) @(posedge ring_clk);
        #((offset_ps < 0 ? 100000 + offset_ps : offset_ps) / 1000.0);
        core_rst_pin_n = 1'b0;
        first_edge = ring_cycles + 1;
        #(400 + $urandom_range(0, 100));
        core_rst_pin_n = 1'b1;
      end
    join
    drain();
    comparing = 1'b0;
    checks++;

    // exactly one answer from each node
    if (packets[0].size() != 1 || packets[1].size() != 1) begin
      $display("ERROR %s: %0d answers from the reset node and %0d from the steady one", trial_name,
               packets[0].size(), packets[1].size());
      for (int i = 0; i < packets[0].size(); i++) $display("  reset node sent %h", packets[0][i]);
      errors++;
      return;
    end
    answer = packets[0][0];
    steady_answer = packets[1][0];
    steady_edge = packet_edges[1][0];

    // An answer loaded before the ring side can know of the reset is the steady node's. An access
    // that the core side never took returns the error status. Between the two, either is right.
    if (steady_edge <= first_edge) begin
      if (answer !== steady_answer) begin
        $display("ERROR %s: answer %h, but the steady node's %h was loaded at ring edge %0d of the core reset",
                 trial_name, answer, steady_answer, steady_edge - first_edge + 1);
        errors++;
      end
    end else if (accesses == 0) begin
      if (answer !== error_answer) begin
        $display("ERROR %s: answer %h to an access that the core never took, expected %h", trial_name,
                 answer, error_answer);
        errors++;
      end
    end else if (answer !== steady_answer && answer !== error_answer) begin
      $display("ERROR %s: answer %h is neither the steady node's %h nor the error answer %h", trial_name,
               answer, steady_answer, error_answer);
      errors++;
    end
    if (answer === error_answer && answer !== steady_answer) error_answers++;
    else done_answers++;

    // the node is free again once the initialization is done
    repeat (30) @(posedge ring_clk);
    read_id({trial_name, ", next access"});
  endtask

  // SEQUENCE
  int seed;
  int start_seed;
  int offsets [12] = '{-49000, -30000, -10000, -3000, -1000, -200, 200, 1000, 3000, 10000, 30000, 49000};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    start_seed = seed;
    void'($urandom(seed));
    #500;
    ring_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    steady_core_rst_pin_n = 1'b1;
    repeat (30) @(posedge ring_clk);
    read_id("first access");

    // The packet is complete in the node at edge 53 of its sending and the answer is loaded by
    // edge 58, so edges 50 to 60 cover the receive, the request and the answer.
    for (int delay = 50; delay <= 60; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        foreach (offsets[i]) trial(kind, delay, offsets[i]);
        trial(kind, delay, $urandom_range(0, 1) ? $urandom_range(100, 99900) : -$urandom_range(100, 99900));
      end
    end

    $display("checks %0d, reset node answers: %0d error, %0d as the steady node", checks, error_answers,
             done_answers);
    if (first_edge_errors) begin
      $display("ERROR: in %0d trials the node acted on the core reset at the first ring edge after its fall",
               first_edge_errors);
    end
    if (checks < 400) begin
      $display("ERROR: too few checks");
      errors++;
    end
    if (errors == 0) $display("PASS top_ring_reset_tb seed %0d", start_seed);
    else $display("FAIL top_ring_reset_tb seed %0d: %0d errors", start_seed, errors);
    $finish;
  end

endmodule
