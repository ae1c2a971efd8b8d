// Frame unit: result intake, bias estimator, applied-bias writes and frame transmission.
module frame_unit (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        epoch_strobe,
  input  logic [31:0] epoch_stamp,
  input  logic [15:0] epoch_number,
  input  logic [15:0] l1_count,
  input  logic [15:0] l2_count,
  input  logic [31:0] lambda_inv,
  input  logic [31:0] rls_r,
  input  logic [31:0] p_init,
  input  logic [31:0] result_data_0,
  input  logic [31:0] result_data_1,
  input  logic [31:0] result_data_2,
  input  logic [31:0] result_data_3,
  input  logic        result_valid_0,
  input  logic        result_valid_1,
  input  logic        result_valid_2,
  input  logic        result_valid_3,
  input  logic        result_last_0,
  input  logic        result_last_1,
  input  logic        result_last_2,
  input  logic        result_last_3,
  output logic        result_ready_0,
  output logic        result_ready_1,
  output logic        result_ready_2,
  output logic        result_ready_3,
  output logic        bias_valid_0,
  output logic        bias_valid_1,
  output logic        bias_valid_2,
  output logic        bias_valid_3,
  output logic [5:0]  bias_addr,
  output logic [31:0] bias_data,
  input  logic        byte_slot,
  input  logic        byte_slot_rising,
  output logic [7:0]  tx_data,
  output logic        tx_frame,
  output logic        init_done,
  output logic        frame_busy
);

  // The frame may start once this many pairs of new estimates are in the frame memory. The serializer
  // reaches the first pair 1,152 cycles after the start and then takes 16 cycles a pair, while the
  // estimator writes a pair every 82 cycles, so the last pair is written about 108 cycles before it is read.
  localparam logic [4:0] SEND_AFTER_PAIRS = 5'd10;

  // MEMORY READ REGISTERS
  logic [63:0] est_read_data;
  logic [63:0] est_read_q;
  logic        est_read_pending;
  logic [63:0] frame_read_data;
  logic [63:0] frame_read_q;
  logic        frame_read_pending;

  // UNIT SIGNALS
  logic        epoch_pending;
  logic [31:0] epoch_lambda_inv;
  logic [31:0] epoch_rls_r;
  logic        intake_est_request;
  logic [7:0]  intake_est_addr;
  logic        intake_est_grant;
  logic        intake_frame_request;
  logic [7:0]  intake_frame_addr;
  logic [63:0] intake_frame_data;
  logic        intake_frame_grant;
  logic [5:0]  written_low;
  logic [5:0]  written_high;
  logic        intake_busy;
  logic        intake_complete;

  logic        rls_est_request;
  logic        rls_est_write;
  logic [7:0]  rls_est_addr;
  logic [63:0] rls_est_data;
  logic        rls_frame_request;
  logic        rls_frame_write;
  logic [7:0]  rls_frame_addr;
  logic [63:0] rls_frame_data;
  logic        rls_busy;
  logic        rls_finished;
  logic [4:0]  pairs_written;

  logic        writer_est_request;
  logic [7:0]  writer_est_addr;
  logic        writer_busy;

  logic        serializer_request;
  logic [7:0]  serializer_addr;
  logic        serializer_grant;
  logic        send_buffer;
  logic        frame_done;
  logic        reading_bias;
  logic [4:0]  bias_pair;

  // JOB CONTROL
  // Two frame buffers: a new epoch can fill one while the previous frame still leaves from the other.
  logic       job_start;
  logic       job_open;
  logic       job_buffer;
  logic       job_copy;
  logic       next_buffer;
  logic       first_epoch;
  logic       frame_release;
  logic [1:0] buffer_in_use;
  logic [1:0] buffer_ready;

  assign job_start = epoch_pending && init_done && !job_open && !intake_busy && !rls_busy && !writer_busy
                     && !buffer_in_use[next_buffer];
  assign frame_release = job_open && intake_complete && pairs_written >= SEND_AFTER_PAIRS;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_open <= 1'b0;
      job_buffer <= 1'b0;
      job_copy <= 1'b0;
      next_buffer <= 1'b0;
      first_epoch <= 1'b1;
      buffer_in_use <= '0;
      buffer_ready <= '0;
    end else begin
      if (job_start) begin
        job_open <= 1'b1;
        job_buffer <= next_buffer;
        job_copy <= first_epoch;
        next_buffer <= !next_buffer;
        first_epoch <= 1'b0;
        buffer_in_use[next_buffer] <= 1'b1;
      end
      if (frame_release) begin
        job_open <= 1'b0;
        buffer_ready[job_buffer] <= 1'b1;
      end
      if (frame_done) begin
        buffer_ready[send_buffer] <= 1'b0;
        buffer_in_use[send_buffer] <= 1'b0;
      end
    end
  end

  // UNITS
  result_intake u_intake (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .epoch_strobe     (epoch_strobe),
    .epoch_stamp      (epoch_stamp),
    .epoch_number     (epoch_number),
    .l1_count         (l1_count),
    .l2_count         (l2_count),
    .lambda_inv       (lambda_inv),
    .rls_r            (rls_r),
    .epoch_pending    (epoch_pending),
    .epoch_lambda_inv (epoch_lambda_inv),
    .epoch_rls_r      (epoch_rls_r),
    .job_start        (job_start),
    .job_buffer       (next_buffer),
    .result_data_0    (result_data_0),
    .result_data_1    (result_data_1),
    .result_data_2    (result_data_2),
    .result_data_3    (result_data_3),
    .result_valid_0   (result_valid_0),
    .result_valid_1   (result_valid_1),
    .result_valid_2   (result_valid_2),
    .result_valid_3   (result_valid_3),
    .result_last_0    (result_last_0),
    .result_last_1    (result_last_1),
    .result_last_2    (result_last_2),
    .result_last_3    (result_last_3),
    .result_ready_0   (result_ready_0),
    .result_ready_1   (result_ready_1),
    .result_ready_2   (result_ready_2),
    .result_ready_3   (result_ready_3),
    .est_request      (intake_est_request),
    .est_addr         (intake_est_addr),
    .est_grant        (intake_est_grant),
    .est_read_q       (est_read_q),
    .frame_request    (intake_frame_request),
    .frame_addr       (intake_frame_addr),
    .frame_write_data (intake_frame_data),
    .frame_grant      (intake_frame_grant),
    .written_low      (written_low),
    .written_high     (written_high),
    .busy             (intake_busy),
    .complete         (intake_complete)
  );

  rls_estimator u_estimator (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .lambda_inv       (epoch_lambda_inv),
    .rls_r            (epoch_rls_r),
    .p_init           (p_init),
    .job_start        (job_start),
    .job_copy         (first_epoch),
    .job_buffer       (next_buffer),
    .written_low      (written_low),
    .written_high     (written_high),
    .est_request      (rls_est_request),
    .est_write        (rls_est_write),
    .est_addr         (rls_est_addr),
    .est_write_data   (rls_est_data),
    .est_read_q       (est_read_q),
    .frame_request    (rls_frame_request),
    .frame_write      (rls_frame_write),
    .frame_addr       (rls_frame_addr),
    .frame_write_data (rls_frame_data),
    .frame_read_q     (frame_read_q),
    .init_done        (init_done),
    .busy             (rls_busy),
    .finished         (rls_finished),
    .pairs_written    (pairs_written)
  );

  bias_writer u_bias_writer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (rls_finished && !job_copy),
    .est_request  (writer_est_request),
    .est_addr     (writer_est_addr),
    .est_read_q   (est_read_q),
    .bias_valid_0 (bias_valid_0),
    .bias_valid_1 (bias_valid_1),
    .bias_valid_2 (bias_valid_2),
    .bias_valid_3 (bias_valid_3),
    .bias_addr    (bias_addr),
    .bias_data    (bias_data),
    .busy         (writer_busy)
  );

  frame_serializer u_serializer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .frame_ready      (buffer_ready[send_buffer]),
    .byte_slot        (byte_slot),
    .byte_slot_rising (byte_slot_rising),
    .frame_request    (serializer_request),
    .frame_addr       (serializer_addr),
    .frame_grant      (serializer_grant),
    .frame_read_q     (frame_read_q),
    .tx_data          (tx_data),
    .tx_frame         (tx_frame),
    .send_buffer      (send_buffer),
    .active           (frame_busy),
    .frame_done       (frame_done),
    .reading_bias     (reading_bias),
    .bias_pair        (bias_pair)
  );

  // ESTIMATOR MEMORY
  // The estimator owns its fixed slots, the bias writer runs only after it, and the correction reads
  // of the intake take the cycles left over.
  logic        est_enable;
  logic        est_write;
  logic [7:0]  est_addr;
  logic [63:0] est_write_data;

  assign intake_est_grant = intake_est_request && !rls_est_request && !writer_est_request;

  always_comb begin
    est_enable = rls_est_request || writer_est_request || intake_est_request;
    est_write = 1'b0;
    est_addr = intake_est_addr;
    est_write_data = rls_est_data;
    if (rls_est_request) begin
      est_write = rls_est_write;
      est_addr = rls_est_addr;
    end else if (writer_est_request) begin
      est_addr = writer_est_addr;
    end
  end

  sram_sp_256x64 u_estimator_memory (
    .clk        (core_clk),
    .enable     (est_enable),
    .write      (est_write),
    .addr       (est_addr),
    .write_data (est_write_data),
    .read_data  (est_read_data)
  );

  // FRAME MEMORY
  logic        frame_enable;
  logic        frame_write;
  logic [7:0]  frame_addr;
  logic [63:0] frame_write_data;

  assign serializer_grant = serializer_request && !rls_frame_request;
  assign intake_frame_grant = intake_frame_request && !rls_frame_request && !serializer_request;

  always_comb begin
    frame_enable = rls_frame_request || serializer_request || intake_frame_request;
    frame_write = 1'b1;
    frame_addr = intake_frame_addr;
    frame_write_data = intake_frame_data;
    if (rls_frame_request) begin
      frame_write = rls_frame_write;
      frame_addr = rls_frame_addr;
      frame_write_data = rls_frame_data;
    end else if (serializer_request) begin
      frame_write = 1'b0;
      frame_addr = serializer_addr;
    end
  end

  sram_sp_256x64 u_frame_memory (
    .clk        (core_clk),
    .enable     (frame_enable),
    .write      (frame_write),
    .addr       (frame_addr),
    .write_data (frame_write_data),
    .read_data  (frame_read_data)
  );

  // READ REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      est_read_pending <= 1'b0;
      frame_read_pending <= 1'b0;
    end else begin
      est_read_pending <= est_enable && !est_write;
      frame_read_pending <= frame_enable && !frame_write;
    end
  end

  // The SRAMs' read takes most of the cycle, so the read registers are clock-gated rather than
  // given an enable multiplexer on the data path.
  logic est_read_clk;
  logic frame_read_clk;

  clock_gate u_gate_est_read (
    .clk         (core_clk),
    .enable      (est_read_pending),
    .test_enable (test_mode),
    .gated_clk   (est_read_clk)
  );

  clock_gate u_gate_frame_read (
    .clk         (core_clk),
    .enable      (frame_read_pending),
    .test_enable (test_mode),
    .gated_clk   (frame_read_clk)
  );

  always_ff @(posedge est_read_clk) begin
    est_read_q <= est_read_data;
  end

  always_ff @(posedge frame_read_clk) begin
    frame_read_q <= frame_read_data;
  end

  // CHECKS
  // Registers, the reset synchronizer's among them, hold arbitrary values until the reset has acted,
  // so the checks arm at the first clock edge that finds the reset low and judge from the next one on.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst_n) begin
      assert (!(rls_est_request && writer_est_request))
        else $error("frame unit: estimator and bias writer share the estimator memory");
      if (reading_bias && rls_busy && send_buffer == job_buffer) begin
        assert (bias_pair < pairs_written)
          else $error("frame unit: serializer reads an estimate pair before the estimator wrote it");
      end
    end
  end

endmodule
