// Ring entry, exit and hop 0 node of the top, with its request and acknowledge crossing into core_clk.
module top_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,         // synchronized ring reset
  input  logic        core_clk,
  input  logic        core_rst_n,         // synchronized core reset
  input  logic        ring_in,            // from the pad
  output logic        ring_out,           // to the pad
  output logic        node_out,           // to the first partition
  input  logic        ring_return,        // from the last partition
  output logic        access,
  output logic        access_write,
  output logic [12:0] access_addr,
  output logic [31:0] access_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  localparam logic [1:0] StatusDone = 2'd1;
  localparam logic [1:0] StatusError = 2'd2;
  localparam logic [2:0] HopServed = 3'd7;

  // ENTRY AND EXIT REGISTERS
  // The entry register has no reset, so a packet that starts in the first ring cycle after the
  // reset pin rises reaches the receive register as it leaves its reset two edges later.
  logic entry;
  logic exit_bit;

  always_ff @(posedge ring_clk) begin
    entry <= ring_in;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      exit_bit <= 1'b0;
    end else begin
      exit_bit <= ring_return;
    end
  end

  assign ring_out = exit_bit;

  // CORE RESET SEEN BY THE RING SIDE
  // A core register rather than the reset net crosses, so every ring-side flop sees the core reset
  // begin and end on the same ring_clk edge.
  logic core_alive;
  logic core_running;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sync_2ff u_core_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_alive),
    .q     (core_running)
  );

  // RECEIVE
  // The line idles low, so a packet is complete when its start bit reaches the top of the register.
  logic [51:0] receive;
  logic        packet_done;
  logic [2:0]  receive_hop;
  logic        forward;
  logic        local_access;

  assign packet_done = receive[51];
  assign receive_hop = receive[50:48];
  assign forward = packet_done && (receive_hop != 3'd0);
  assign local_access = packet_done && (receive_hop == 3'd0);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      receive <= '0;
    end else if (packet_done) begin
      receive <= {51'd0, entry};
    end else begin
      receive <= {receive[50:0], entry};
    end
  end

  // REQUEST STATE
  logic request;
  logic releasing;
  logic acknowledge;
  logic acknowledge_ring;
  logic acknowledge_last;   // acknowledge_ring at the previous ring edge
  logic idle;
  logic respond;

  assign idle = !request && !releasing;
  assign respond = request && ((acknowledge_ring && acknowledge_last) || !core_running);

  // A done answer needs the acknowledge at two ring edges in a row. A core reset that began before the
  // acknowledge arrived has then come through its own synchronizer, and the answer is the error status.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge_last <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_ring;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else if (request) begin
      if (respond) begin
        request <= 1'b0;
        releasing <= 1'b1;
      end
    end else if (releasing) begin
      if (!acknowledge_ring) begin
        releasing <= 1'b0;
      end
    end else if (local_access && core_running) begin
      request <= 1'b1;
    end
  end

  // HELD REQUEST
  // These registers have no reset and change only while the handshake is idle, so a request that
  // the core side still sees just after a ring reset carries its true address and data.
  logic        hold_write;
  logic [12:0] hold_addr;
  logic [31:0] hold_data;

  always_ff @(posedge ring_clk) begin
    if (idle && local_access) begin
      hold_write <= receive[47];
      hold_addr <= receive[44:32];
      hold_data <= receive[31:0];
    end
  end

  // TRANSMIT
  logic [51:0] transmit;
  logic [1:0]  response_status;
  logic [31:0] response_field;
  logic        response_error;
  logic [31:0] response_data;

  always_comb begin
    if (!core_running) begin
      response_status = StatusError;
      response_field = hold_data;
    end else begin
      response_status = response_error ? StatusError : StatusDone;
      response_field = response_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      transmit <= '0;
    end else if (forward) begin
      transmit <= {1'b1, receive_hop - 3'd1, receive[47:0]};
    end else if (local_access && !core_running) begin
      transmit <= {1'b1, HopServed, receive[47], StatusError, receive[44:0]};
    end else if (respond) begin
      transmit <= {1'b1, HopServed, hold_write, response_status, hold_addr, response_field};
    end else begin
      transmit <= {transmit[50:0], 1'b0};
    end
  end

  // Between nodes the ring launches on the falling edge for half a period of hold margin.
  always_ff @(negedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      node_out <= 1'b0;
    end else begin
      node_out <= transmit[51];
    end
  end

  // CORE SIDE
  logic request_core;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign access = request_core && !acknowledge;
  assign access_write = hold_write;
  assign access_addr = hold_addr;
  assign access_data = hold_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // The response has no reset, because the ring side may be loading it when a core reset begins.
  // Read data on a done read, the request's own data otherwise.
  always_ff @(posedge core_clk) begin
    if (access) begin
      response_error <= access_error;
      response_data <= (hold_write || access_error) ? hold_data : access_read_data;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

endmodule
