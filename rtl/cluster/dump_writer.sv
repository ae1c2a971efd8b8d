// Writes the five captured words of every channel to the dump memory after each epoch strobe, from the shift chain.
module dump_writer #(
  parameter int CHANNELS = 7
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        epoch,         // strobe as held by the port register
  input  logic [63:0] chain_head,    // word 0 of channel 0
  output logic        chain_shift,
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  // START DELAY
  // The strobe is in the port register in cycle n + 1 and the chain holds the captures from n + 4.
  logic [1:0] start_delay;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[0], epoch};
    end
  end

  // WORD COUNTERS
  logic [CHANNEL_BITS-1:0] channel;
  logic [2:0]              word;
  logic                    last_word;

  assign last_word = 32'(channel) == CHANNELS - 1 && word == 3'd4;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_enable <= 1'b0;
      channel <= '0;
      word <= '0;
    end else if (start_delay[1]) begin
      write_enable <= 1'b1;
      channel <= '0;
      word <= '0;
    end else if (write_enable) begin
      if (last_word) begin
        write_enable <= 1'b0;
      end
      if (word == 3'd4) begin
        word <= '0;
        channel <= channel + 1'b1;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

  // ADDRESS AND DATA
  // The chain brings the words in address order, so each write shifts the next word to the head.
  logic [CHANNEL_BITS+2:0] index;

  assign index = {channel, word};
  assign write_addr = 8'(index);
  assign write_data = chain_head;
  assign chain_shift = write_enable;

endmodule
