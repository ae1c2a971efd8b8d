// Code phase accumulator in half chips.
module code_nco (
  input  logic        word_clk,
  input  logic        phase_clk,
  input  logic        rst_n,
  input  logic [31:0] load_freq,
  output logic        half_step,  // taken by the generator only with a sample
  output logic [13:0] phase_upper
);

  // 1.022 million half chips a second at 60 MS/s, as the slot table after reset
  localparam logic [31:0] ResetFreq = 32'h045C4BEA;

  logic [31:0] phase;
  logic [31:0] freq;
  logic [32:0] sum;

  // FREQUENCY WORD
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= ResetFreq;
    end else begin
      freq <= load_freq;
    end
  end

  // PHASE
  assign sum = {1'b0, phase} + {1'b0, freq};
  assign half_step = sum[32];

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= sum[31:0];
    end
  end

  assign phase_upper = phase[31:18];

endmodule
