// Ring packets through the top's entry register, hop 0 node, registers and exit register.
`timescale 1ns / 1ps

module top_ring_node_tb;

  // CLOCKS AND RESETS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_pin_n;
  logic core_rst_pin_n;
  logic ring_rst_n;
  logic core_rst_n;
  logic p_init_rst_n;
  real  core_half = 3.6495;

  always #50 ring_clk = ~ring_clk;

  initial begin
    #($urandom_range(0, 7000) / 1000.0);
    forever #(core_half) core_clk = ~core_clk;
  end

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_p_init_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n | ring_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (p_init_rst_n)
  );

  // INITIALIZATION STAND-IN
  // The estimator reports done 170 cycles after the core reset.
  int   init_count = 0;
  logic init_done;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) init_count <= 0;
    else if (init_count < 170) init_count <= init_count + 1;
  end

  assign init_done = (init_count == 170);

  // DEVICE
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        node_out;
  logic        ring_return;
  logic        access;
  logic        access_write;
  logic [12:0] access_addr;
  logic [31:0] access_data;
  logic [31:0] access_read_data;
  logic        access_error;
  logic [31:0] epoch_length;
  logic [31:0] lambda_inv;
  logic [31:0] rls_r;
  logic [31:0] p_init;
  logic [15:0] epoch_count = 16'h1234;
  logic        frame_busy = 1'b1;

  top_ring_node dut (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .node_out         (node_out),
    .ring_return      (ring_return),
    .access           (access),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .access_error     (access_error)
  );

  top_registers u_registers (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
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

  // PARTITIONS STAND-IN
  // Four falling-edge stages carry the packet from the node back to the exit register.
  logic [3:0] partition_stage;

  always @(negedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) partition_stage <= '0;
    else partition_stage <= {partition_stage[2:0], node_out};
  end

  assign ring_return = partition_stage[3];

  // RING DRIVER AND RECEIVER
  // The driver changes ring_in 45 ns after a rising edge, the receiver samples at the falling edge.
  logic [51:0] received [$];
  int          received_cycle [$];
  int          ring_cycles = 0;
  int          errors = 0;
  int          checks = 0;
  logic [51:0] receive_shift = '0;
  int          receive_count = 0;

  always @(posedge ring_clk) ring_cycles++;

  always @(negedge ring_clk) begin
    if (ring_rst_pin_n !== 1'b1) begin
      receive_count = 0;
    end else if (receive_count > 0) begin
      receive_shift = {receive_shift[50:0], ring_out};
      receive_count--;
      if (receive_count == 0) begin
        received.push_back(receive_shift);
        received_cycle.push_back(ring_cycles);
      end
    end else if (ring_out === 1'b1) begin
      receive_shift = 52'd1;
      receive_count = 51;
    end else if (ring_out !== 1'b0 && ring_rst_n === 1'b1) begin
      $display("ERROR %0t: ring_out unknown", $realtime);
      errors++;
    end
  end

  function automatic logic [51:0] packet(input logic [2:0] hop, input logic write,
                                         input logic [1:0] status, input logic [12:0] addr,
                                         input logic [31:0] data);
    return {1'b1, hop, write, status, addr, data};
  endfunction

  int sent_cycle;

  // A ring reset ends the packet being sent.
  task automatic send(input logic [51:0] bits);
    logic cut;
    cut = 1'b0;
    @(posedge ring_clk);
    sent_cycle = ring_cycles;
    for (int i = 51; i >= 0; i--) begin
      #45;
      cut = cut || !ring_rst_pin_n;
      ring_in = bits[i] && !cut;
      @(posedge ring_clk);
    end
    #45 ring_in = 1'b0;
  endtask

  // Waits up to 80 ring cycles for the next packet out.
  task automatic collect(output logic [51:0] bits, output int latency);
    int waited = 0;
    while (received.size() == 0 && waited < 80) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() == 0) begin
      bits = '0;
      latency = -1;
    end else begin
      bits = received.pop_front();
      latency = received_cycle.pop_front() - sent_cycle;
    end
  endtask

  int worst_latency = 0;

  task automatic expect_packet(input string name, input logic [51:0] bits, input logic [51:0] want);
    int latency;
    logic [51:0] got;
    received.delete();
    received_cycle.delete();
    send(bits);
    collect(got, latency);
    checks++;
    if (latency < 0) begin
      $display("ERROR %s: no packet returned", name);
      errors++;
    end else if (got !== want) begin
      $display("ERROR %s: got %h, expected %h", name, got, want);
      errors++;
    end
    if (latency > worst_latency) worst_latency = latency;
  endtask

  // Access at hop 0 with the expected status and data field.
  task automatic expect_access(input string name, input logic write, input logic [12:0] addr,
                               input logic [31:0] data, input logic [1:0] status,
                               input logic [31:0] want_data);
    expect_packet(name, packet(3'd0, write, 2'd0, addr, data),
                  packet(3'd7, write, status, addr, want_data));
  endtask

  task automatic release_all;
    ring_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    repeat (200) @(posedge core_clk);
  endtask

  // SEQUENCE
  int seed;
  int start_seed;
  localparam logic [1:0] Done = 2'd1;
  localparam logic [1:0] Error = 2'd2;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    start_seed = seed;
    void'($urandom(seed));
    ring_rst_pin_n = 1'b0;
    core_rst_pin_n = 1'b0;
    #500;
    release_all();

    // reads after reset
    expect_access("id", 1'b0, 13'h000, 32'hDEADBEEF, Done, 32'h52534C47);
    expect_access("epoch_len", 1'b0, 13'h001, 32'd0, Done, 32'd137000);
    expect_access("lambda_inv", 1'b0, 13'h002, 32'd0, Done, 32'd66873);
    expect_access("rls_r", 1'b0, 13'h003, 32'd0, Done, 32'd65536);
    expect_access("p_init", 1'b0, 13'h004, 32'd0, Done, 32'd1048576);
    expect_access("epoch_count", 1'b0, 13'h005, 32'd0, Done, 32'h00001234);
    expect_access("status", 1'b0, 13'h006, 32'd0, Done, 32'h00000003);
    expect_access("unmapped read", 1'b0, 13'h007, 32'h5555AAAA, Error, 32'h5555AAAA);
    expect_access("unmapped high", 1'b0, 13'h1000, 32'h0, Error, 32'h0);

    // writes return their data
    expect_access("write epoch_len", 1'b1, 13'h001, 32'd5000, Done, 32'd5000);
    expect_access("read epoch_len", 1'b0, 13'h001, 32'd0, Done, 32'd5000);
    expect_access("write short epoch_len", 1'b1, 13'h001, 32'd100, Done, 32'd100);
    expect_access("read clamped epoch_len", 1'b0, 13'h001, 32'd0, Done, 32'd4096);
    expect_access("write epoch_len 4095", 1'b1, 13'h001, 32'd4095, Done, 32'd4095);
    expect_access("read epoch_len 4096", 1'b0, 13'h001, 32'd0, Done, 32'd4096);
    expect_access("write lambda_inv", 1'b1, 13'h002, 32'hA5A5F00F, Done, 32'hA5A5F00F);
    expect_access("write rls_r", 1'b1, 13'h003, 32'h0001_2345, Done, 32'h0001_2345);
    expect_access("write p_init", 1'b1, 13'h004, 32'h0002_0000, Done, 32'h0002_0000);
    expect_access("read lambda_inv", 1'b0, 13'h002, 32'd0, Done, 32'hA5A5F00F);
    expect_access("read rls_r", 1'b0, 13'h003, 32'd0, Done, 32'h0001_2345);
    expect_access("write id", 1'b1, 13'h000, 32'h0, Done, 32'h0);
    expect_access("id unchanged", 1'b0, 13'h000, 32'h0, Done, 32'h52534C47);
    expect_access("unmapped write", 1'b1, 13'h0FF, 32'h77, Error, 32'h77);
    if (lambda_inv !== 32'hA5A5F00F || rls_r !== 32'h0001_2345 || p_init !== 32'h0002_0000) begin
      $display("ERROR: register outputs do not follow the writes");
      errors++;
    end

    // other hops pass with the hop count decremented
    for (int hop = 1; hop < 8; hop++) begin
      logic [51:0] bits;
      bits = {1'b1, 3'(hop), 1'($urandom), 2'($urandom), 13'($urandom), 32'($urandom)};
      expect_packet("forward", bits, {bits[51], bits[50:48] - 3'd1, bits[47:0]});
    end

    // packets 64 cycles apart leave in order
    fork
      begin
        send(packet(3'd0, 1'b0, 2'd0, 13'h000, 32'h0));
        repeat (11) @(posedge ring_clk);
        send(packet(3'd2, 1'b1, 2'd3, 13'h1ABC, 32'h12345678));
        repeat (11) @(posedge ring_clk);
        send(packet(3'd0, 1'b0, 2'd0, 13'h002, 32'h0));
      end
      begin
        logic [51:0] got;
        int latency;
        collect(got, latency);
        collect(got, latency);
        if (got !== packet(3'd7, 1'b0, Done, 13'h000, 32'h52534C47)) begin
          $display("ERROR back to back 1: got %h", got);
          errors++;
        end
        collect(got, latency);
        if (got !== packet(3'd1, 1'b1, 2'd3, 13'h1ABC, 32'h12345678)) begin
          $display("ERROR back to back 2: got %h", got);
          errors++;
        end
        collect(got, latency);
        if (got !== packet(3'd7, 1'b0, Done, 13'h002, 32'hA5A5F00F)) begin
          $display("ERROR back to back 3: got %h", got);
          errors++;
        end
        checks += 3;
      end
    join

    // core reset alone: error during reset and initialization, registers restart, P_INIT stays
    core_rst_pin_n = 1'b0;
    expect_access("read in core reset", 1'b0, 13'h000, 32'h9, Error, 32'h9);
    expect_access("write in core reset", 1'b1, 13'h002, 32'h9, Error, 32'h9);
    core_rst_pin_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    core_rst_pin_n = 1'b0;
    fork
      expect_access("write in initialization", 1'b1, 13'h002, 32'h9, Error, 32'h9);
      begin
        repeat (48) @(posedge ring_clk);
        core_rst_pin_n = 1'b1;
      end
    join
    if (init_done !== 1'b1 || lambda_inv !== 32'd66873) begin
      $display("ERROR: write during initialization performed");
      errors++;
    end
    expect_access("lambda_inv after core reset", 1'b0, 13'h002, 32'd0, Done, 32'd66873);
    expect_access("epoch_len after core reset", 1'b0, 13'h001, 32'd0, Done, 32'd137000);
    expect_access("p_init kept", 1'b0, 13'h004, 32'd0, Done, 32'h0002_0000);

    // ring reset alone leaves the registers
    expect_access("write rls_r", 1'b1, 13'h003, 32'h0000_7777, Done, 32'h0000_7777);
    ring_rst_pin_n = 1'b0;
    #400;
    ring_rst_pin_n = 1'b1;
    expect_access("rls_r after ring reset", 1'b0, 13'h003, 32'd0, Done, 32'h0000_7777);
    expect_access("p_init after ring reset", 1'b0, 13'h004, 32'd0, Done, 32'h0002_0000);

    // both resets together restore P_INIT
    ring_rst_pin_n = 1'b0;
    core_rst_pin_n = 1'b0;
    #400;
    release_all();
    repeat (5) @(posedge ring_clk);
    expect_access("p_init after both resets", 1'b0, 13'h004, 32'd0, Done, 32'd1048576);

    // ring reset or core reset in each ring cycle of a write and of a read
    for (int offset = 44; offset < 66; offset++) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
      for (int kind = 0; kind < 4; kind++) begin
        logic [31:0] value;
        logic [31:0] previous_value;
        logic        core_kind;
        logic        write;
        core_kind = kind[1];
        write = !kind[0];
        previous_value = rls_r;
        value = 32'($urandom);
        fork
          send(packet(3'd0, write, 2'd0, 13'h003, value));
          begin
            // Half of the resets fall in the first 20 ns of a ring cycle, where the request is
            // still crossing into the core.
            repeat (offset) @(posedge ring_clk);
            #($urandom_range(0, ($urandom_range(0, 1) ? 20000 : 99000)) / 1000.0);
            if (core_kind) core_rst_pin_n = 1'b0;
            else ring_rst_pin_n = 1'b0;
            #400;
            ring_rst_pin_n = 1'b1;
            core_rst_pin_n = 1'b1;
          end
        join
        repeat (80) @(posedge ring_clk);
        received.delete();
        received_cycle.delete();
        checks++;
        if (core_kind) begin
          if (rls_r !== 32'd65536) begin
            $display("ERROR offset %0d: core reset left RLS_R at %h", offset, rls_r);
            errors++;
          end
        end else if (rls_r !== previous_value && !(write && rls_r === value)) begin
          $display("ERROR offset %0d: ring reset left RLS_R at %h (before %h, sent %h)", offset,
                   rls_r, previous_value, value);
          errors++;
        end
        // the next access right away is served normally
        expect_access("after reset", 1'b1, 13'h003, 32'h0001_0000 + offset, Done,
                      32'h0001_0000 + offset);
        expect_access("read after reset", 1'b0, 13'h003, 32'd0, Done, 32'h0001_0000 + offset);
      end
      end
    end

    $display("checks %0d, worst packet latency %0d ring cycles from first bit in to last bit out",
             checks, worst_latency);
    if (checks < 100) begin
      $display("ERROR: too few checks");
      errors++;
    end
    if (errors == 0) $display("PASS top_ring_node_tb seed %0d", start_seed);
    else $display("FAIL top_ring_node_tb seed %0d: %0d errors", start_seed, errors);
    $finish;
  end

endmodule
