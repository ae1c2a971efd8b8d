// Partition testbench with its own channels, each pulling its satellite replica onto a code 0.3 chip ahead.
`timescale 1ps / 1ps

module code_loop_tb;

  `include "glonass_code.svh"

  localparam int CHANNELS = 7;
  localparam int WORDS = CHANNELS * 5;
  localparam int CORE_HALF = 3650;
  localparam int RING_HALF = 50000;
  localparam int RESET_LOW = 500_000;

  // Loop setup, the same as in code_loop_model.py
  localparam logic [31:0] CODE_BASE = 32'h4000_0000;  // 0.25 half chip a sample
  localparam logic [31:0] GAINS = 32'h070C_0E08;      // kp 8, ki 14, kd 12, kc 7
  localparam logic [31:0] LOOP_ON_L1 = 32'd2;
  localparam int EPOCH_CYCLES = 2000;
  localparam int FIRST_SAMPLE = 401;                  // after the first strobe, once every channel has loaded
  localparam real OFFSET = 0.3;                       // chips the signal leads the replica at the first sample
  localparam int STROBES = 26;
  localparam int SETTLED = 8;                         // first strobe held to the bound
  localparam real BOUND = 0.25;                       // half chips

  // DESIGN
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  sample_l1_data = '0;
  logic        sample_l1_valid = 1'b0;
  logic        sample_epoch = 1'b0;
  logic [31:0] result_data;
  logic        result_valid;
  logic        result_last;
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
    .sample_l2_data  (8'd0),
    .sample_l2_valid (1'b0),
    .sample_epoch    (sample_epoch),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_ready    (1'b1),
    .bias_data       (32'd0),
    .bias_addr       (6'd0),
    .bias_valid      (1'b0),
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

  // CYCLE NUMBERING
  // Cycle 0 begins at the second edge after the core reset rises. At 1 ps after an edge the counter holds the
  // number of the cycle that the edge began.
  longint cycle = -2;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle <= -2;
    end else begin
      cycle <= cycle + 1;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // RING
  logic [51:0] received [$];
  logic [51:0] receive_shift = '0;
  int          receive_count = 0;

  always @(posedge ring_clk) begin
    if (receive_count == 0) begin
      if (ring_out) begin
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

  task automatic ring_write(input logic [12:0] addr, input logic [31:0] data);
    logic [51:0] request;
    logic [51:0] response;
    int          waited;
    request = {1'b1, 3'd0, 1'b1, 2'd0, addr, data};
    for (int i = 51; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in = request[i];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    waited = 0;
    while (received.size() == 0 && waited < 3000) begin
      @(posedge ring_clk);
      waited++;
    end
    response = received.size() == 0 ? '0 : received.pop_front();
    check(response == {1'b1, 3'd7, 1'b1, 2'd1, addr, data},
          $sformatf("ring write of %08h to word %0d returned %013h", data, addr, response));
  endtask

  // SIGNAL
  // Sample i carries chip floor(OFFSET + i / 8 - 1 / 2) of the code, which the prompt tap of a replica at code phase
  // OFFSET + i / 8 chips would see: I is +5 for a chip value 0 and -5 for 1, Q is 0.
  logic [510:0] code;
  longint       first_sample = -1;
  longint       samples_sent = 0;

  initial begin
    code = glonass_ranging_code();
  end

  always @(posedge core_clk) begin
    #1;
    sample_l1_valid = 1'b0;
    sample_l1_data = '0;
    if (first_sample >= 0 && cycle >= first_sample && cycle[0]) begin
      int chip;
      chip = int'($floor(OFFSET + 0.125 * real'(samples_sent) - 0.5));
      chip = (chip % 511 + 511) % 511;
      sample_l1_valid = 1'b1;
      sample_l1_data = code[chip] ? 8'h0B : 8'h05;
      samples_sent++;
    end
  end

  // RESULTS
  // Word 0 of each channel, the replica's code phase {chip, half, psi[31:18]} with 2**22 units a half chip.
  int          result_index = 0;
  logic [31:0] code_phase [CHANNELS];

  always @(posedge core_clk) begin
    if (result_valid) begin
      if (result_index % 5 == 0 && result_index < WORDS) begin
        code_phase[result_index / 5] = result_data;
      end
      result_index++;
    end
  end

  // SEQUENCE
  longint first_strobe;
  real    worst;
  string  line;

  initial begin
    #(RESET_LOW);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    core_cycles(300);

    // CONFIGURATION
    for (int c = 0; c < CHANNELS; c++) begin
      ring_write(13'(32 * c + 1), CODE_BASE);
      ring_write(13'(32 * c + 8), GAINS);
      ring_write(13'(32 * c + 9), LOOP_ON_L1);
    end

    // EPOCHS
    core_cycles(int'(cycle[0]) + 10);
    first_strobe = cycle;
    first_sample = first_strobe + FIRST_SAMPLE;
    for (int k = 1; k <= STROBES; k++) begin
      longint samples_before;
      while (cycle < first_strobe + longint'(EPOCH_CYCLES) * (k - 1)) begin
        core_cycles(1);
      end
      samples_before = samples_sent;
      result_index = 0;
      sample_epoch = 1'b1;
      core_cycles(1);
      sample_epoch = 1'b0;
      core_cycles(600);
      check(result_index == WORDS, $sformatf("strobe %0d: %0d result words", k, result_index));
      if (k == 1) begin
        continue;
      end

      // replica against signal, both in half chips and wrapped into the 1,022 half chips of the code
      worst = 0.0;
      line = "";
      for (int c = 0; c < CHANNELS; c++) begin
        real replica;
        real signal;
        real difference;
        replica = real'(code_phase[c]) / 4194304.0;
        signal = 2.0 * OFFSET + 0.25 * real'(samples_before);
        difference = replica - signal;
        difference = difference - 1022.0 * $floor((difference + 511.0) / 1022.0);
        if (difference > worst || -difference > worst) begin
          worst = difference < 0.0 ? -difference : difference;
        end
        line = {line, $sformatf(" %6.2f", difference)};
      end
      $display("strobe %2d, %6d samples: tracking error in half chips%s", k, samples_before, line);
      if (k >= SETTLED) begin
        check(worst < BOUND, $sformatf("strobe %0d: tracking error up to %.2f half chip, bound %.2f", k, worst, BOUND));
      end
    end

    $display("%s: %0d checks, %0d errors", errors == 0 ? "PASS" : "FAIL", checks, errors);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
