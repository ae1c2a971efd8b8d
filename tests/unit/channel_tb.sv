// Channel testbench that replays a stimulus file and records the head of the dump chain at every shift.
`timescale 1ns/1ps
module channel_tb;

  localparam int MaxCycles = 1 << 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [7:0]   l1_data = '0;
  logic         l1_valid = 1'b0;
  logic [7:0]   l2_data = '0;
  logic         l2_valid = 1'b0;
  logic         epoch = 1'b0;
  logic         load = 1'b0;
  logic         load_lane = 1'b0;
  logic [31:0]  carrier_sat = '0;
  logic [31:0]  code_sat = '0;
  logic [31:0]  carrier_tone = '0;
  logic [31:0]  code_tone = '0;
  logic         dump_shift = 1'b0;
  logic [63:0]  dump_chain_in = '0;
  logic [63:0]  dump_head;
  logic [223:0] stimulus [MaxCycles];
  int           cycles;
  int           trace;
  string        stimulus_file;
  string        trace_file;

  trk_channel dut (
    .core_clk               (clk),
    .core_rst_n             (rst_n),
    .test_mode              (1'b0),
    .l1_data                (l1_data),
    .l1_valid               (l1_valid),
    .l2_data                (l2_data),
    .l2_valid               (l2_valid),
    .epoch                  (epoch),
    .load                   (load),
    .load_carrier_freq_sat  (carrier_sat),
    .load_code_freq_sat     (code_sat),
    .load_carrier_freq_tone (carrier_tone),
    .load_code_freq_tone    (code_tone),
    .load_lane              (load_lane),
    .dump_shift             (dump_shift),
    .dump_chain_in          (dump_chain_in),
    .dump_head              (dump_head)
  );

  always #3.6495 clk = ~clk;

  // STIMULUS
  // Row c holds the port-register values of cycle c. The reset is released just after the edge that begins
  // cycle 0, as the two-stage synchronizer of the top releases it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MaxCycles) begin
      $fatal(1, "missing or too large +cycles");
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "missing +stimulus or +trace");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_file);
    end

    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.5 rst_n = 1'b1;

    for (int c = 0; c < cycles; c++) begin
      {dump_chain_in, dump_shift} = stimulus[c][213:149];
      {load_lane, load, epoch, l2_valid, l2_data, l1_valid, l1_data} = stimulus[c][148:128];
      {carrier_sat, code_sat, carrier_tone, code_tone} = stimulus[c][127:0];
      @(negedge clk);
      if (dump_shift) begin
        $fwrite(trace, "%0d %h\n", c, dump_head);
      end
      @(posedge clk);
      #0.5;
    end

    $fclose(trace);
    $finish;
  end

endmodule
