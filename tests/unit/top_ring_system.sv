// Hop 0 node of the top with its resets, registers and an initialization stand-in.
module top_ring_system (
  input  logic ring_clk,
  input  logic core_clk,
  input  logic ring_rst_pin_n,
  input  logic core_rst_pin_n,
  input  logic ring_in,
  output logic node_out,
  output logic access
);

  // RESETS
  logic ring_rst_n;
  logic core_rst_n;
  logic p_init_rst_n;
  logic test_mode;

  assign test_mode = 1'b0;

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_p_init_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n | ring_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (p_init_rst_n)
  );

  // INITIALIZATION STAND-IN
  // The estimator reports done 170 cycles after the core reset.
  logic [7:0] init_count;
  logic       init_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_count <= '0;
    end else if (init_count < 8'd170) begin
      init_count <= init_count + 8'd1;
    end
  end

  assign init_done = (init_count == 8'd170);

  // NODE
  // Connected by name, so that the bench follows the node's ports.
  logic        ring_out;
  logic        ring_return;
  logic        access_write;
  logic [12:0] access_addr;
  logic [31:0] access_data;
  logic [31:0] access_read_data;
  logic        access_error;

  assign ring_return = 1'b0;

  top_ring_node u_node (.*);

  // REGISTERS
  logic [31:0] epoch_length;
  logic [31:0] lambda_inv;
  logic [31:0] rls_r;
  logic [31:0] p_init;

  top_registers u_registers (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .p_init_rst_n     (p_init_rst_n),
    .access           (access),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .access_error     (access_error),
    .epoch_count      (16'h1234),
    .init_done        (init_done),
    .frame_busy       (1'b0),
    .epoch_length     (epoch_length),
    .lambda_inv       (lambda_inv),
    .rls_r            (rls_r),
    .p_init           (p_init)
  );

endmodule
