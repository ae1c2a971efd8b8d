// 511-chip code generator with early, prompt and late taps half a chip apart.
module code_generator #(
  parameter int FEEDBACK_TAP = 4,
  parameter int CHIP_TAP = 6  // state bit that gives the chip value
) (
  input  logic       sample_clk,  // gated, loads with each sample
  input  logic       rst_n,
  input  logic       half_step,
  output logic       early,
  output logic       prompt,
  output logic       late,
  output logic [9:0] chip_phase
);

  logic [8:0] state;
  logic [8:0] chip;
  logic       half;
  logic       prompt_tap;
  logic       late_tap;

  // TAP DELAY LINE
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_tap <= 1'b1;
      late_tap   <= 1'b1;
      half       <= 1'b0;
    end else if (half_step) begin
      prompt_tap <= state[CHIP_TAP];
      late_tap   <= prompt_tap;
      half       <= ~half;
    end
  end

  // CHIP ADVANCE
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 9'h1FF;
      chip  <= '0;
    end else if (half_step && half) begin
      if (chip == 9'd510) begin
        state <= 9'h1FF;
        chip  <= '0;
      end else begin
        state <= {state[7:0], state[8] ^ state[FEEDBACK_TAP]};
        chip  <= chip + 9'd1;
      end
    end
  end

  // The early tap is always the current chip, so it needs no register of its own.
  assign early = state[CHIP_TAP];
  assign prompt = prompt_tap;
  assign late = late_tap;
  assign chip_phase = {chip, half};

endmodule
