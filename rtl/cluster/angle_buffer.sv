// Angle register that issues the satellite and tone angles to the shared CORDIC one a cycle.
module angle_buffer (
  input  logic        clk,
  input  logic        sample_clk,  // gated, loads with each sample
  input  logic        rst_n,
  input  logic        advance,
  input  logic        tone_turn,   // a sample in the previous cycle
  input  logic [11:0] angle_sat,
  input  logic [11:0] angle_tone,
  output logic        issue_valid,
  output logic        issue_tone,
  output logic [11:0] issue_angle
);

  // ISSUE
  // The satellite angle goes out in the sample's cycle and the tone angle, held from it, in the next.
  logic [11:0] held_tone;

  always_ff @(posedge sample_clk) begin
    held_tone <= angle_tone;
  end

  assign issue_valid = advance | tone_turn;
  assign issue_tone = tone_turn;
  assign issue_angle = tone_turn ? held_tone : angle_sat;

  // CHECKS
  // Registers, the reset synchronizer's among them, hold arbitrary values until the reset has acted,
  // so the checks arm at the first clock edge that finds the reset low and judge from the next one on.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(advance && tone_turn))
        else $error("angle buffer: two samples one cycle apart while an angle still waits");
    end
  end

endmodule
