// PR ranging code of the GLONASS ICD (navigational radio signal in bands L1, L2, edition 5.1), chips 0 to 510.
function automatic logic [510:0] glonass_ranging_code();
  logic [1:9]   stage;
  logic [510:0] code;

  // nine stages, G(X) = 1 + X^5 + X^9, all ones at the start, output of the seventh stage
  stage = '1;
  for (int c = 0; c < 511; c++) begin
    code[c] = stage[7];
    stage = {stage[5] ^ stage[9], stage[1:8]};
  end
  return code;
endfunction
