// Early, prompt and late correlators, one set of adders for a satellite and a tone bank.
module correlator (
  input  logic        clk,
  input  logic        sample_clk,     // gated, loads with each sample
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        early_sat,
  input  logic        prompt_sat,
  input  logic        late_sat,
  input  logic        early_tone,
  input  logic        prompt_tone,
  input  logic        late_tone,
  input  logic        sample_valid,   // the mixer serves a sample's satellite
  input  logic        tone_turn,      // the mixer serves the tone, and its stage holds the satellite product
  input  logic        epoch,          // cycle before the satellite capture
  input  logic        capture_sat,    // last cycle of the satellite sums
  input  logic        capture_tone,   // last cycle of the tone sums
  input  logic [12:0] mix_i,
  input  logic [12:0] mix_q,
  input  logic        mix_tone,       // the mixer stage holds a tone product
  output logic [95:0] sums_sat,
  output logic [95:0] sums_tone
);

  // TAPS AT THE MIXER STAGE
  // The tone is mixed a cycle after its sample has stepped the code generator, so its taps wait in a hold register.
  logic early_held;
  logic prompt_held;
  logic late_held;
  logic early_m;
  logic prompt_m;
  logic late_m;

  always_ff @(posedge sample_clk) begin
    early_held  <= early_tone;
    prompt_held <= prompt_tone;
    late_held   <= late_tone;
  end

  always_ff @(posedge clk) begin
    early_m  <= tone_turn ? early_held : early_sat;
    prompt_m <= tone_turn ? prompt_held : prompt_sat;
    late_m   <= tone_turn ? late_held : late_sat;
  end

  // CODE WIPE-OFF
  // A chip value of 1 counts as -1: the term is inverted here and the carry-in of the sum adds the 1.
  logic [23:0] term_ie;
  logic [23:0] term_qe;
  logic [23:0] term_ip;
  logic [23:0] term_qp;
  logic [23:0] term_il;
  logic [23:0] term_ql;

  assign term_ie = {{11{mix_i[12] ^ early_m}}, mix_i ^ {13{early_m}}};
  assign term_qe = {{11{mix_q[12] ^ early_m}}, mix_q ^ {13{early_m}}};
  assign term_ip = {{11{mix_i[12] ^ prompt_m}}, mix_i ^ {13{prompt_m}}};
  assign term_qp = {{11{mix_q[12] ^ prompt_m}}, mix_q ^ {13{prompt_m}}};
  assign term_il = {{11{mix_i[12] ^ late_m}}, mix_i ^ {13{late_m}}};
  assign term_ql = {{11{mix_q[12] ^ late_m}}, mix_q ^ {13{late_m}}};

  // RESTARTS
  // Each bank restarts in the first cycle from its capture on in which the adders are free or serve it. With a
  // sample in the strobe's cycle both banks restart with its terms, and with none near the strobe in free cycles. A
  // sample in the cycle before the strobe holds the adders with its tone at the satellite capture, and one in the
  // cycle after with its satellite at the tone capture, so that restart waits one cycle, which is free or brings
  // the bank's first new term.
  // Restarts and bank selects are registered, formed a cycle ahead from the inputs of the stage before (the strobe,
  // the sample and the tone's turn), so the selects of the adders' base operands start at flip-flops.
  logic in_reset;
  logic restart_sat_next;
  logic restart_tone_next;
  logic restart_sat;
  logic restart_tone;
  logic select_sat;
  logic select_tone;

  assign in_reset = ~rst_n;
  assign restart_sat_next = (epoch & ~tone_turn) | (capture_sat & mix_tone);
  assign restart_tone_next = (capture_sat & ~sample_valid) | (capture_tone & tone_turn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_sat  <= 1'b0;
      restart_tone <= 1'b0;
      select_sat   <= 1'b1;
      select_tone  <= 1'b0;
    end else begin
      restart_sat  <= restart_sat_next;
      restart_tone <= restart_tone_next;
      select_sat   <= ~tone_turn & ~restart_sat_next & ~restart_tone_next;
      select_tone  <= tone_turn & ~restart_sat_next & ~restart_tone_next;
    end
  end

  // BANK CLOCKS
  // Each bank is clocked only for its own terms and its restart, so both take the adders' result without a
  // multiplexer.
  logic sat_clk;
  logic tone_clk;

  clock_gate u_gate_sat (
    .clk         (clk),
    .enable      (tone_turn | restart_sat | in_reset),
    .test_enable (test_mode),
    .gated_clk   (sat_clk)
  );

  clock_gate u_gate_tone (
    .clk         (clk),
    .enable      (mix_tone | restart_tone | in_reset),
    .test_enable (test_mode),
    .gated_clk   (tone_clk)
  );

  // ADDERS
  // The base operand is the bank of the term, or zero at a restart. A restart without a term adds the zero product
  // of an empty mixer stage.
  logic [23:0] sat_ie;
  logic [23:0] sat_qe;
  logic [23:0] sat_ip;
  logic [23:0] sat_qp;
  logic [23:0] sat_il;
  logic [23:0] sat_ql;
  logic [23:0] tone_ie;
  logic [23:0] tone_qe;
  logic [23:0] tone_ip;
  logic [23:0] tone_qp;
  logic [23:0] tone_il;
  logic [23:0] tone_ql;
  logic [23:0] base_ie;
  logic [23:0] base_qe;
  logic [23:0] base_ip;
  logic [23:0] base_qp;
  logic [23:0] base_il;
  logic [23:0] base_ql;
  logic [23:0] next_ie;
  logic [23:0] next_qe;
  logic [23:0] next_ip;
  logic [23:0] next_qp;
  logic [23:0] next_il;
  logic [23:0] next_ql;

  assign base_ie = (sat_ie & {24{select_sat}}) | (tone_ie & {24{select_tone}});
  assign base_qe = (sat_qe & {24{select_sat}}) | (tone_qe & {24{select_tone}});
  assign base_ip = (sat_ip & {24{select_sat}}) | (tone_ip & {24{select_tone}});
  assign base_qp = (sat_qp & {24{select_sat}}) | (tone_qp & {24{select_tone}});
  assign base_il = (sat_il & {24{select_sat}}) | (tone_il & {24{select_tone}});
  assign base_ql = (sat_ql & {24{select_sat}}) | (tone_ql & {24{select_tone}});

  assign next_ie = base_ie + term_ie + {23'd0, early_m};
  assign next_qe = base_qe + term_qe + {23'd0, early_m};
  assign next_ip = base_ip + term_ip + {23'd0, prompt_m};
  assign next_qp = base_qp + term_qp + {23'd0, prompt_m};
  assign next_il = base_il + term_il + {23'd0, late_m};
  assign next_ql = base_ql + term_ql + {23'd0, late_m};

  // BANKS
  always_ff @(posedge sat_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_ie <= '0;
      sat_qe <= '0;
      sat_ip <= '0;
      sat_qp <= '0;
      sat_il <= '0;
      sat_ql <= '0;
    end else begin
      sat_ie <= next_ie;
      sat_qe <= next_qe;
      sat_ip <= next_ip;
      sat_qp <= next_qp;
      sat_il <= next_il;
      sat_ql <= next_ql;
    end
  end

  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_ie <= '0;
      tone_qe <= '0;
      tone_ip <= '0;
      tone_qp <= '0;
      tone_il <= '0;
      tone_ql <= '0;
    end else begin
      tone_ie <= next_ie;
      tone_qe <= next_qe;
      tone_ip <= next_ip;
      tone_qp <= next_qp;
      tone_il <= next_il;
      tone_ql <= next_ql;
    end
  end

  assign sums_sat = {sat_ie[23:8], sat_qe[23:8], sat_ip[23:8], sat_qp[23:8], sat_il[23:8], sat_ql[23:8]};
  assign sums_tone = {tone_ie[23:8], tone_qe[23:8], tone_ip[23:8], tone_qp[23:8], tone_il[23:8], tone_ql[23:8]};

endmodule
