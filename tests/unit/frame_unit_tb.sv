// Frame unit fed with result streams and epoch strobes from vector files, its frames written out for the model.
`timescale 1ns / 1ps

module frame_unit_tb;

  localparam int MAX_EPOCHS = 128;
  localparam int WORDS = 35;  // five a channel, seven channels a partition
  localparam int FRAME_BYTES = 800;
  localparam int FIRST_STROBE = 400;
  localparam int FRAME_LIMIT = 4000;

  // VECTORS
  logic [31:0] params [6];
  logic [31:0] result_words [MAX_EPOCHS * 140];
  logic [31:0] header_words [MAX_EPOCHS * 4];
  int          epochs;
  int          epoch_len;

  // DEVICE
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        epoch_strobe = 1'b0;
  logic [31:0] epoch_stamp = '0;
  logic [15:0] epoch_number = '0;
  logic [15:0] l1_count = '0;
  logic [15:0] l2_count = '0;
  logic [31:0] lambda_inv;
  logic [31:0] rls_r;
  logic [31:0] p_init;
  logic [31:0] result_data_0;
  logic [31:0] result_data_1;
  logic [31:0] result_data_2;
  logic [31:0] result_data_3;
  logic        result_valid_0;
  logic        result_valid_1;
  logic        result_valid_2;
  logic        result_valid_3;
  logic        result_last_0;
  logic        result_last_1;
  logic        result_last_2;
  logic        result_last_3;
  logic        result_ready_0;
  logic        result_ready_1;
  logic        result_ready_2;
  logic        result_ready_3;
  logic        bias_valid_0;
  logic        bias_valid_1;
  logic        bias_valid_2;
  logic        bias_valid_3;
  logic [5:0]  bias_addr;
  logic [31:0] bias_data;
  logic        byte_slot;
  logic        byte_slot_rising;
  logic [7:0]  tx_data;
  logic        tx_frame;
  logic        init_done;
  logic        frame_busy;
  logic        meas_clk;
  logic [7:0]  meas_data;
  logic        meas_frame;

  always #3.6495 core_clk = ~core_clk;

  // Connected by name, so that the bench follows the unit's ports.
  frame_unit u_frame_unit (.*);

  meas_port u_meas_port (.*);

  // PARTITION STAND-INS
  // Each partition offers its 35 words with random pauses and holds every word offered until it passes.
  logic [31:0] result_data [4];
  logic        result_valid [4];
  logic        result_last [4];
  logic        result_ready [4];

  assign result_data_0 = result_data[0];
  assign result_data_1 = result_data[1];
  assign result_data_2 = result_data[2];
  assign result_data_3 = result_data[3];
  assign result_valid_0 = result_valid[0];
  assign result_valid_1 = result_valid[1];
  assign result_valid_2 = result_valid[2];
  assign result_valid_3 = result_valid[3];
  assign result_last_0 = result_last[0];
  assign result_last_1 = result_last[1];
  assign result_last_2 = result_last[2];
  assign result_last_3 = result_last[3];
  assign result_ready[0] = result_ready_0;
  assign result_ready[1] = result_ready_1;
  assign result_ready[2] = result_ready_2;
  assign result_ready[3] = result_ready_3;

  int errors = 0;

  // The bench drives and samples on the falling edge, away from the unit's own edge. ready is
  // sampled just before the rising edge, where a word passes if it is high.
  task automatic offer(input int partition, input int epoch, input int deadline);
    logic taken;
    repeat ($urandom_range(100, 160)) @(negedge core_clk);
    for (int i = 0; i < WORDS; i++) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0) @(negedge core_clk);
      result_data[partition] = result_words[epoch * 140 + (7 * partition + i / 5) * 5 + i % 5];
      result_last[partition] = (i == WORDS - 1);
      result_valid[partition] = 1'b1;
      do begin
        #3;
        taken = result_ready[partition] === 1'b1;
        @(negedge core_clk);
      end while (!taken && cycle < deadline);
      result_valid[partition] = 1'b0;
      result_last[partition] = 1'b0;
      result_data[partition] = 32'($urandom);
      if (!taken) begin
        $display("ERROR epoch %0d: partition %0d word %0d not taken by the next strobe", epoch, partition, i);
        errors++;
        return;
      end
    end
  endtask

  // FRAME RECEIVER
  // The measurement port takes a byte at the end of each cycle with byte_slot high.
  int     out_file;
  int     frame_bytes = 0;
  int     frames = 0;
  int     cycle = 0;
  int     strobes = 0;
  int     strobe_cycle [MAX_EPOCHS];
  int     last_byte_cycle = 0;
  logic   previous_frame = 1'b0;

  always @(negedge core_clk) begin
    cycle++;
    if (epoch_strobe) begin
      strobe_cycle[strobes] = cycle;
      strobes++;
    end
    if (core_rst_n && byte_slot) begin
      if (tx_frame === 1'b1) begin
        if ($isunknown(tx_data)) begin
          $display("ERROR frame %0d byte %0d is unknown", frames + 1, frame_bytes);
          errors++;
        end
        $fdisplay(out_file, "%02x", tx_data);
        frame_bytes++;
        last_byte_cycle = cycle;
      end else if (tx_frame !== 1'b0) begin
        $display("ERROR tx_frame unknown in cycle %0d", cycle);
        errors++;
      end
      if (previous_frame && tx_frame !== 1'b1) begin
        frames++;
        if (frame_bytes != FRAME_BYTES * frames) begin
          $display("ERROR frame %0d ends after %0d bytes in all", frames, frame_bytes);
          errors++;
        end
        if (frames <= strobes && last_byte_cycle - strobe_cycle[frames - 1] >= FRAME_LIMIT) begin
          $display("ERROR frame %0d has its last byte %0d cycles after its strobe", frames,
                   last_byte_cycle - strobe_cycle[frames - 1]);
          errors++;
        end
      end
      previous_frame = tx_frame === 1'b1;
    end
  end

  // SEQUENCE
  string folder;
  string out_name;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors folder");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out file");
    $readmemh({folder, "/params.hex"}, params);
    epochs = params[0];
    epoch_len = params[1];
    lambda_inv = params[2];
    rls_r = params[3];
    p_init = params[4];
    void'($urandom(params[5]));
    $readmemh({folder, "/results.hex"}, result_words, 0, epochs * 140 - 1);
    $readmemh({folder, "/headers.hex"}, header_words, 0, epochs * 4 - 1);
    out_file = $fopen(out_name, "w");
    for (int p = 0; p < 4; p++) begin
      result_valid[p] = 1'b0;
      result_last[p] = 1'b0;
      result_data[p] = '0;
    end

    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    while (cycle < FIRST_STROBE - 1) @(negedge core_clk);
    if (init_done !== 1'b1) begin
      $display("ERROR initialization not done by the first strobe");
      errors++;
    end

    // Each strobe ends an epoch, whose results then follow.
    for (int j = 0; j < epochs; j++) begin
      epoch_strobe = 1'b1;
      epoch_number = header_words[4 * j][15:0];
      epoch_stamp = header_words[4 * j + 1];
      l1_count = header_words[4 * j + 2][15:0];
      l2_count = header_words[4 * j + 3][15:0];
      @(negedge core_clk);
      epoch_strobe = 1'b0;
      fork
        offer(0, j, cycle + epoch_len - 4);
        offer(1, j, cycle + epoch_len - 4);
        offer(2, j, cycle + epoch_len - 4);
        offer(3, j, cycle + epoch_len - 4);
        repeat (epoch_len - 1) @(negedge core_clk);
      join
    end
    repeat (FRAME_LIMIT + 200) @(negedge core_clk);

    $fclose(out_file);
    $display("%0d frames, %0d bytes", frames, frame_bytes);
    if (frames != epochs) begin
      $display("ERROR %0d frames for %0d epochs", frames, epochs);
      errors++;
    end
    if (errors == 0) $display("PASS frame_unit_tb");
    else $display("FAIL frame_unit_tb: %0d errors", errors);
    $finish;
  end

endmodule
