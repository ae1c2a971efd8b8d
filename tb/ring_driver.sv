module ring_driver (
  output logic ring_clk,
  output logic ring_in,
  input  logic ring_out,
  input  logic ring_rst_n
);

  localparam int MAX_REQUESTS = 1 << 16;

  // States of a request
  localparam int QUEUED = 0;
  localparam int SENT = 1;
  localparam int RETURNED = 2;
  localparam int LOST = 3;

  // SETTINGS
  realtime period_ps = 100000.0;
  realtime first_rise_ps = 20000.125;
  int      spacing = 64;
  int      timeout_cycles = 700;
  bit      running = 1'b0;

  // REQUESTS
  int          requests = 0;
  logic [2:0]  request_hop [0:MAX_REQUESTS-1];
  logic        request_write [0:MAX_REQUESTS-1];
  logic [12:0] request_address [0:MAX_REQUESTS-1];
  logic [31:0] request_data [0:MAX_REQUESTS-1];
  realtime     request_not_before [0:MAX_REQUESTS-1];
  int          request_state [0:MAX_REQUESTS-1];
  realtime     sent_time [0:MAX_REQUESTS-1];
  longint      sent_cycle [0:MAX_REQUESTS-1];
  realtime     return_time [0:MAX_REQUESTS-1];
  longint      return_cycle [0:MAX_REQUESTS-1];
  logic [51:0] response [0:MAX_REQUESTS-1];

  int queued [$];
  int in_flight [$];
  int finished [$];                   // returned or lost, for the checker

  // STATISTICS
  int     errors = 0;
  longint cycle = 0;                  // rising ring_clk edges
  longint released_edges = 0;         // rising edges since ring_rst_n rose
  int     round_trip_min = 1 << 30;
  int     round_trip_max = 0;
  int     lost = 0;
  int     returned = 0;

  function automatic int request(logic [2:0] hop, logic write, logic [12:0] address, logic [31:0] data,
                                 realtime not_before);
    int id = requests;
    request_hop[id] = hop;
    request_write[id] = write;
    request_address[id] = address;
    request_data[id] = data;
    request_not_before[id] = not_before;
    request_state[id] = QUEUED;
    requests = requests + 1;
    queued.push_back(id);
    return id;
  endfunction

  function automatic logic [51:0] packet_of(int id);
    return {1'b1, request_hop[id], request_write[id], 2'd0, request_address[id], request_data[id]};
  endfunction

  function automatic void complain(string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0t ring: %s", $realtime, text);
  endfunction

  // Hop count that a packet has when it leaves the last node
  function automatic logic [2:0] returned_hop(logic [2:0] hop);
    return (hop <= 3'd4) ? hop + 3'd3 : hop - 3'd5;
  endfunction

  function automatic void lose_all();
    while (in_flight.size() > 0) begin
      int id = in_flight.pop_front();
      request_state[id] = LOST;
      lost = lost + 1;
      finished.push_back(id);
    end
  endfunction

  // CLOCK
  // The sender and the receiver act at the falling edge, inside the clock's own time step, because every separate
  // time step costs the simulation a pass over the whole design. The chip samples ring_in at the next rising edge and
  // changes ring_out after a rising edge.
  initial begin
    ring_clk = 1'b0;
    ring_in = 1'b0;
    wait (running);
    #(first_rise_ps - $realtime);
    forever begin
      ring_clk = 1'b1;
      #(period_ps / 2.0);
      ring_clk = 1'b0;
      send_bit();
      receive_bit();
      #(period_ps / 2.0);
    end
  end

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    released_edges <= ring_rst_n ? released_edges + 1 : 0;
  end

  // SENDER
  // A bit driven in cycle k is sampled by the chip at edge k + 1. The first start bit after a ring reset is
  // sampled at the third edge after the pin rises, the first edge at which the synchronized reset is released.
  int          bit_index = 0;
  int          current = -1;
  logic [51:0] shift = '0;
  longint      last_start_cycle = -1000;

  function automatic void send_bit();
    if (!ring_rst_n) begin
      bit_index = 0;
      current = -1;
      ring_in = 1'b0;
      last_start_cycle = -1000;
      lose_all();
    end else if (bit_index > 0) begin
      ring_in = shift[51 - bit_index];
      bit_index = (bit_index == 51) ? 0 : bit_index + 1;
    end else if (queued.size() > 0 && released_edges >= 2 && cycle + 1 - last_start_cycle >= longint'(spacing)
                 && $realtime >= request_not_before[queued[0]]) begin
      current = queued.pop_front();
      shift = packet_of(current);
      ring_in = 1'b1;
      bit_index = 1;
      last_start_cycle = cycle + 1;
      request_state[current] = SENT;
      sent_time[current] = $realtime + period_ps / 2.0;
      sent_cycle[current] = cycle + 1;
      in_flight.push_back(current);
    end else begin
      ring_in = 1'b0;
    end
  endfunction

  // RECEIVER
  int          received_bits = 0;
  logic [51:0] received = '0;

  function automatic void receive_bit();
    if (!ring_rst_n) begin
      if (ring_out !== 1'b0)
        complain("ring_out is not low during ring reset");
      received_bits = 0;
    end else if (received_bits > 0 || ring_out === 1'b1) begin
      if (ring_out !== 1'b0 && ring_out !== 1'b1)
        complain("ring_out is unknown inside a packet");
      received = {received[50:0], ring_out === 1'b1};
      received_bits = received_bits + 1;
      if (received_bits == 52) begin
        received_bits = 0;
        accept(received);
      end
    end else if (ring_out !== 1'b0) begin
      complain("ring_out is unknown while idle");
    end
    if (in_flight.size() > 0 && cycle - sent_cycle[in_flight[0]] > longint'(timeout_cycles)) begin
      complain($sformatf("request %0d (hop %0d address 0x%03h) has not returned after %0d ring cycles",
                         in_flight[0], request_hop[in_flight[0]], request_address[in_flight[0]], timeout_cycles));
      lose_all();
    end
  endfunction

  function automatic void accept(logic [51:0] packet);
    int id;
    int trip;
    if (in_flight.size() == 0) begin
      complain($sformatf("packet 0x%013h left the ring with no request in flight", packet));
      return;
    end
    id = in_flight.pop_front();
    response[id] = packet;
    return_time[id] = $realtime - period_ps / 2.0;
    return_cycle[id] = cycle;
    request_state[id] = RETURNED;
    returned = returned + 1;
    trip = int'(cycle - sent_cycle[id]);
    if (trip < round_trip_min)
      round_trip_min = trip;
    if (trip > round_trip_max)
      round_trip_max = trip;

    // Fields every node must keep
    if (packet[50:48] !== returned_hop(request_hop[id]))
      complain($sformatf("request %0d hop %0d returned with hop count %0d, expected %0d", id, request_hop[id],
                         packet[50:48], returned_hop(request_hop[id])));
    if (packet[47] !== request_write[id] || packet[44:32] !== request_address[id])
      complain($sformatf("request %0d returned as 0x%013h, sent as 0x%013h (order or fields lost)", id, packet,
                         packet_of(id)));
    if (request_write[id] && packet[31:0] !== request_data[id])
      complain($sformatf("write %0d returned data 0x%08h, sent 0x%08h", id, packet[31:0], request_data[id]));
    if (request_hop[id] > 3'd4 && (packet[46:45] !== 2'd0 || packet[31:0] !== request_data[id]))
      complain($sformatf("request %0d with hop %0d was taken by a node: 0x%013h", id, request_hop[id], packet));
    finished.push_back(id);
  endfunction

endmodule
