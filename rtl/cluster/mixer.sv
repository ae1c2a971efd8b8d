// Carrier mixer shared by the satellite and the tone on alternate cycles, registered.
module mixer (
  input  logic        clk,
  input  logic        sample_clk,    // gated, loads with each sample
  input  logic        rst_n,
  input  logic        sample_valid,  // satellite in the sample's cycle
  input  logic        tone_turn,     // tone in the next cycle
  input  logic [7:0]  sample,
  input  logic [15:0] carrier_sat,
  input  logic [15:0] carrier_tone,
  output logic [12:0] mix_i,
  output logic [12:0] mix_q,
  output logic        mix_tone
);

  // OPERANDS
  logic [7:0]        held_sample;
  logic [7:0]        operand;
  logic [15:0]       carrier;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;

  always_ff @(posedge sample_clk) begin
    held_sample <= sample;
  end

  // A cycle without an operation mixes a zero sample, so its product is zero and the adders may add the stage
  // unconditionally.
  assign operand = tone_turn ? held_sample : sample & {8{sample_valid}};
  assign carrier = tone_turn ? carrier_tone : carrier_sat;
  assign cosine = carrier[15:8];
  assign sine = carrier[7:0];

  // PRODUCTS
  // I c + Q s and Q c - I s
  logic signed [3:0]  sample_i;
  logic signed [3:0]  sample_q;
  logic signed [11:0] i_cosine;
  logic signed [11:0] q_sine;
  logic signed [11:0] q_cosine;
  logic signed [11:0] i_sine;
  logic signed [12:0] product_i;
  logic signed [12:0] product_q;

  assign sample_i = operand[3:0];
  assign sample_q = operand[7:4];
  assign i_cosine = sample_i * cosine;
  assign q_sine = sample_q * sine;
  assign q_cosine = sample_q * cosine;
  assign i_sine = sample_i * sine;
  assign product_i = 13'(i_cosine) + 13'(q_sine);
  assign product_q = 13'(q_cosine) - 13'(i_sine);

  // MIX REGISTER
  always_ff @(posedge clk) begin
    mix_i <= product_i;
    mix_q <= product_q;
  end

  // The tag selects the accumulator bank and opens its clock gate, so it is reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_tone <= 1'b0;
    end else begin
      mix_tone <= tone_turn;
    end
  end

endmodule
