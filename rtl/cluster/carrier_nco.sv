// Carrier phase accumulator and its frequency word.
module carrier_nco (
  input  logic        clk,
  input  logic        word_clk,
  input  logic        phase_clk,
  input  logic        rst_n,
  input  logic [31:0] load_freq,
  output logic [11:0] angle,
  output logic [23:0] capture_phase
);

  logic [31:0] phase;
  logic [31:0] freq;
  logic [31:1] triple;  // 3 freq, whose bit 0 is freq[0]
  logic [31:0] next_phase;
  logic [31:0] lookback;

  // FREQUENCY WORD
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
    end else begin
      freq <= load_freq;
    end
  end

  // Three times the word is formed from the register in every cycle, so the capture path has one subtraction after
  // the phase register. It is a two-cycle path, since no capture follows a load within three cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triple <= '0;
    end else begin
      triple <= freq[31:1] + freq[30:0];
    end
  end

  // PHASE
  assign next_phase = phase + freq;

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= next_phase;
    end
  end

  assign angle = phase[31:20];

  // Phase of the next carrier out of the CORDIC
  assign lookback = phase - {triple, freq[0]};
  assign capture_phase = lookback[31:8];

endmodule
