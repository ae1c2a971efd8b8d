// Channel stand-in for the partition testbench, with captures set by the testbench.
module trk_channel (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [7:0]   l1_data,
  input  logic         l1_valid,
  input  logic [7:0]   l2_data,
  input  logic         l2_valid,
  input  logic         epoch,
  input  logic         load,
  input  logic [31:0]  load_carrier_freq_sat,
  input  logic [31:0]  load_code_freq_sat,
  input  logic [31:0]  load_carrier_freq_tone,
  input  logic [31:0]  load_code_freq_tone,
  input  logic         load_lane,
  input  logic         dump_shift,
  input  logic [63:0]  dump_chain_in,
  output logic [63:0]  dump_head
);

  logic [319:0] value = '0;

  // CAPTURE GROUPS
  // Words 3 and 4 load in the strobe cycle, words 0 and 1 high a cycle later, words 1 low and 2 a cycle after that,
  // as in the channel, and a load wins over a shift.
  logic        epoch_m = 1'b0;
  logic        epoch_a = 1'b0;
  logic [63:0] word [5];

  always_ff @(posedge core_clk) begin
    epoch_m <= epoch;
    epoch_a <= epoch_m;

    if (epoch_m) begin
      word[0] <= value[63:0];
      word[1][63:32] <= value[127:96];
    end else if (dump_shift) begin
      word[0] <= word[1];
      word[1][63:32] <= word[2][63:32];
    end

    if (epoch_a) begin
      word[1][31:0] <= value[95:64];
      word[2] <= value[191:128];
    end else if (dump_shift) begin
      word[1][31:0] <= word[2][31:0];
      word[2] <= word[3];
    end

    if (epoch) begin
      word[3] <= value[255:192];
      word[4] <= value[319:256];
    end else if (dump_shift) begin
      word[3] <= word[4];
      word[4] <= dump_chain_in;
    end
  end

  assign dump_head = word[0];

endmodule
