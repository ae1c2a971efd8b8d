// Sample statistics of the epoch and the captured dump words, a stretch of the dump shift chain.
module epoch_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         epoch,
  input  logic         capture_phase, // the strobe's cycle, or the next one after a sample just before the strobe
  input  logic         capture_sat,   // last cycle of the satellite sums
  input  logic         capture_tone,  // last cycle of the tone sums
  input  logic         shift,
  input  logic [63:0]  chain_in,      // head of the next channel
  input  logic         sample_valid,
  input  logic [7:0]   sample_data,
  input  logic [23:0]  carrier_phase_sat,
  input  logic [23:0]  code_phase_sat,
  input  logic [23:0]  carrier_phase_tone,
  input  logic [23:0]  code_phase_tone,
  input  logic [95:0]  sums_sat,
  input  logic [95:0]  sums_tone,
  output logic [63:0]  head
);

  // SAMPLE COUNT
  logic [15:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (epoch) begin
      sample_count <= {15'd0, sample_valid};
    end else if (sample_valid && sample_count != 16'hFFFF) begin
      sample_count <= sample_count + 16'd1;
    end
  end

  // FIRST SAMPLE
  // Until the first sample arrives the offset register counts the cycles since the strobe, then it holds.
  // Epoch 0 counts from cycle 0, the first cycle out of reset, so the count waits one cycle there.
  logic       started;
  logic       have_first;
  logic [7:0] first_offset;
  logic [7:0] first_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_first   <= 1'b0;
      first_offset <= '0;
      first_tag    <= '0;
    end else if (epoch) begin
      have_first   <= sample_valid;
      first_offset <= sample_valid ? 8'd0 : 8'd1;
      first_tag    <= sample_data;
    end else if (!have_first) begin
      if (sample_valid) begin
        have_first <= 1'b1;
        first_tag  <= sample_data;
      end else if (started && first_offset != 8'hFF) begin
        first_offset <= first_offset + 8'd1;
      end
    end
  end

  // GROUP CLOCKS
  // The capture words form a shift chain through the channels. Each group is clocked to load at its capture or to
  // shift, and a load wins over a shift.
  logic clk_phase;
  logic clk_statistics;
  logic clk_sat;
  logic clk_tone;

  clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (capture_phase | shift),
    .test_enable (test_mode),
    .gated_clk   (clk_phase)
  );

  clock_gate u_gate_statistics (
    .clk         (clk),
    .enable      (epoch | shift),
    .test_enable (test_mode),
    .gated_clk   (clk_statistics)
  );

  clock_gate u_gate_sat (
    .clk         (clk),
    .enable      (capture_sat | shift),
    .test_enable (test_mode),
    .gated_clk   (clk_sat)
  );

  clock_gate u_gate_tone (
    .clk         (clk),
    .enable      (capture_tone | shift),
    .test_enable (test_mode),
    .gated_clk   (clk_tone)
  );

  // DUMP WORDS
  // Statistics are taken in the strobe cycle. The phases are taken there too, before that cycle's sample steps the
  // NCOs, unless a sample came in the cycle before. They are then taken a cycle later, when they still hold the same
  // values, so that the paths from the NCO registers have two cycles. The satellite sums are taken a cycle after the
  // strobe and the tone sums a cycle after that, when each bank holds exactly the ended epoch. Words 1, 3 and 4 hold
  // fields of two groups each.
  logic [63:0] word0;
  logic [31:0] word1_high;
  logic [31:0] word1_low;
  logic [63:0] word2;
  logic [47:0] word3_phases;
  logic [15:0] word3_statistics;
  logic [47:0] word4_phases;
  logic [15:0] word4_statistics;

  always_ff @(posedge clk_sat) begin
    word0      <= capture_sat ? sums_sat[95:32] : {word1_high, word1_low};
    word1_high <= capture_sat ? sums_sat[31:0] : word2[63:32];
  end

  always_ff @(posedge clk_tone) begin
    word1_low <= capture_tone ? sums_tone[95:64] : word2[31:0];
    word2     <= capture_tone ? sums_tone[63:0] : {word3_phases, word3_statistics};
  end

  always_ff @(posedge clk_phase) begin
    word3_phases <= capture_phase ? {carrier_phase_sat, code_phase_sat} : word4_phases;
    word4_phases <= capture_phase ? {carrier_phase_tone, code_phase_tone} : chain_in[63:16];
  end

  always_ff @(posedge clk_statistics) begin
    word3_statistics[15:8] <= epoch ? (have_first ? first_tag : 8'd0) : word4_statistics[15:8];
    word3_statistics[7:0]  <= epoch ? (have_first ? first_offset : 8'hFF) : word4_statistics[7:0];
    word4_statistics       <= epoch ? sample_count : chain_in[15:0];
  end

  assign head = word0;

endmodule
