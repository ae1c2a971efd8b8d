// Channel testbench that holds the early, prompt and late taps of both codes to their definitions at every sample.
`timescale 1ps / 1ps

module code_chip_tb;

  `include "glonass_code.svh"

  localparam int CORE_HALF = 3650;
  localparam logic [31:0] SATELLITE_STEP = 32'h8000_0000;  // half a half chip a sample
  localparam logic [31:0] TONE_STEP = 32'hC000_0000;       // three quarters of a half chip a sample
  localparam int SAMPLES = 4200;                           // two satellite code periods and more

  // DESIGN
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   l1_data = '0;
  logic         l1_valid = 1'b0;
  logic         load = 1'b0;
  logic [63:0]  dump_head;

  trk_channel dut (
    .core_clk               (clk),
    .core_rst_n             (rst_n),
    .test_mode              (1'b0),
    .l1_data                (l1_data),
    .l1_valid               (l1_valid),
    .l2_data                (8'd0),
    .l2_valid               (1'b0),
    .epoch                  (1'b0),
    .load                   (load),
    .load_carrier_freq_sat  (32'd0),
    .load_code_freq_sat     (SATELLITE_STEP),
    .load_carrier_freq_tone (32'd0),
    .load_code_freq_tone    (TONE_STEP),
    .load_lane              (1'b0),
    .dump_shift             (1'b0),
    .dump_chain_in          (64'd0),
    .dump_head              (dump_head)
  );

  always #CORE_HALF clk = ~clk;

  // CODES
  // The satellite code comes from the ICD's register. The tone code is the project's own, with st = 9'h1FF at the
  // start, st = {st[7:0], st[8] ^ st[3]} at each chip and the chip value st[8].
  logic [510:0] satellite_code;
  logic [510:0] tone_code;

  initial begin
    logic [8:0] st;
    satellite_code = glonass_ranging_code();
    st = 9'h1FF;
    for (int c = 0; c < 511; c++) begin
      tone_code[c] = st[8];
      st = {st[7:0], st[8] ^ st[3]};
    end
  end

  // Taps of the sample after the given number of half-chip steps: E the current chip, P and L half a chip and a chip
  // behind, all three the first chip until they have been stepped into.
  function automatic logic [2:0] taps(input logic [510:0] code, input longint steps);
    logic early;
    logic prompt;
    logic late;
    early = code[(steps / 2) % 511];
    prompt = steps >= 1 ? code[((steps - 1) / 2) % 511] : code[0];
    late = steps >= 2 ? code[((steps - 2) / 2) % 511] : code[0];
    return {early, prompt, late};
  endfunction

  // CHECKS
  int errors = 0;
  int checks = 0;
  int satellite_mismatches = 0;
  int tone_mismatches = 0;

  function automatic void compare(input string name, input longint sample, input longint steps,
                                  input logic [2:0] seen, input logic [2:0] expected, inout int mismatches);
    checks++;
    if (seen !== expected) begin
      if (mismatches < 5) begin
        $display("FAIL %s code, sample %0d, chip %0d half %0d: E P L %b, expected %b", name, sample, steps / 2,
                 steps % 2, seen, expected);
      end
      mismatches++;
    end
  endfunction

  // SAMPLES
  // One sample every other cycle, read in the middle of its cycle before the sample steps the generators.
  longint sample = 0;

  always @(negedge clk) begin
    if (l1_valid) begin
      longint satellite_steps;
      longint tone_steps;
      satellite_steps = (sample * longint'(SATELLITE_STEP)) >> 32;
      tone_steps = (sample * longint'(TONE_STEP)) >> 32;
      compare("satellite", sample, satellite_steps, {dut.u_code_sat.early, dut.u_code_sat.prompt, dut.u_code_sat.late},
              taps(satellite_code, satellite_steps), satellite_mismatches);
      compare("tone", sample, tone_steps, {dut.u_code_tone.early, dut.u_code_tone.prompt, dut.u_code_tone.late},
              taps(tone_code, tone_steps), tone_mismatches);
      sample++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    load = 1'b1;
    @(posedge clk);
    #1;
    load = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    for (int i = 0; i < SAMPLES; i++) begin
      l1_valid = 1'b1;
      l1_data = 8'(i);
      @(posedge clk);
      #1;
      l1_valid = 1'b0;
      @(posedge clk);
      #1;
    end

    errors = (satellite_mismatches != 0) + (tone_mismatches != 0);
    $display("%0d samples: %0d satellite and %0d tone tap mismatches", sample, satellite_mismatches, tone_mismatches);
    if (sample != SAMPLES) begin
      errors++;
    end
    $display("%s: %0d checks, %0d errors", errors == 0 ? "PASS" : "FAIL", checks, errors);
    $finish;
  end

endmodule
