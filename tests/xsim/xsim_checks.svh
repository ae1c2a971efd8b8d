  // UNKNOWN VALUES
  int checks = 0;
  int unknowns = 0;
  int failures = 0;
  bit checking = 1'b0;

  task automatic check_signal(input string name, input logic [63:0] value, input int width);
    string bits;
    checks = checks + 1;
    if ((^value[63:0]) === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 20) begin
        bits = $sformatf("%b", value);
        $display("XSIM ERROR at %0.3f ns: %s is %s", $realtime, name, bits.substr(64 - width, 63));
      end
    end
  endtask

  // RING ACCESS
  // A request is driven on the falling edge of ring_clk and the answer is read at the rising edge.
  logic [51:0] ring_received = '0;
  int          ring_received_bits = 0;
  int          ring_packets = 0;

  always @(posedge ring_clk) begin
    if (ring_received_bits > 0 || ring_out === 1'b1) begin
      ring_received = {ring_received[50:0], ring_out};
      ring_received_bits = ring_received_bits + 1;
      if (ring_received_bits == 52) begin
        ring_received_bits = 0;
        ring_packets = ring_packets + 1;
      end
    end
  end

  task automatic ring_access(input string name, input logic [51:0] request, input logic [51:0] expected);
    int packets_before;
    int waited;
    packets_before = ring_packets;
    for (int i = 51; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in = request[i];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    waited = 0;
    while (ring_packets == packets_before && waited < 700) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    if (ring_packets == packets_before) begin
      failures = failures + 1;
      $display("XSIM ERROR at %0.3f ns: ring %s did not return within 700 ring cycles", $realtime, name);
    end else if (ring_received !== expected) begin
      failures = failures + 1;
      $display("XSIM ERROR at %0.3f ns: ring %s returned %013h, expected %013h", $realtime, name, ring_received,
               expected);
    end else begin
      $display("XSIM ring %s returned %013h after %0d ring cycles", name, ring_received, waited);
    end
  endtask

  // VERDICT
  task automatic finish(input int cycles_run);
    $display("XSIM END at %0.3f ns: %0d core cycles after reset, %0d checks, %0d unknown, %0d ring packets",
             $realtime, cycles_run, checks, unknowns, ring_packets);
    if (unknowns > 0 || failures > 0 || checks == 0)
      $display("XSIM FAIL: %0d unknown outputs, %0d other failures, %0d checks", unknowns, failures, checks);
    else
      $display("XSIM PASS");
    $finish(0);
  endtask
