// Slot table with its initialization and the port B arbitration of bias writes and ring accesses.
module slot_table_port #(
  parameter int CHANNELS = 7
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        table_ready,
  input  logic        filter_enable,
  input  logic        filter_write,
  input  logic [7:0]  filter_addr,
  input  logic [31:0] filter_write_data,
  output logic [31:0] filter_read_data,
  input  logic        filter_busy,        // loop pass from the epoch to its last write-back
  input  logic        bias_valid,
  input  logic [5:0]  bias_addr,
  input  logic [31:0] bias_data,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_write_data,
  output logic        ring_grant,
  output logic [31:0] ring_read_data
);

  localparam logic [31:0] CODE_BASE_RESET = 32'h045C_4BEA;
  localparam logic [31:0] GAINS_RESET = 32'h090E_0E08;

  // INITIALIZATION
  // Port A may have used any word just before a core reset is asserted, and the memory must not see port B on that
  // word in the next cycle, so port B stays idle in the reset and in the first cycle after it.
  logic        init_running;
  logic [7:0]  init_addr;
  logic [31:0] init_data;
  logic        init_last;

  assign init_last = init_addr == 8'd255;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_running <= 1'b0;
      init_addr <= '0;
      table_ready <= 1'b0;
    end else begin
      init_running <= 1'b1;
      if (init_running && !table_ready) begin
        init_addr <= init_addr + 8'd1;
        if (init_last) begin
          table_ready <= 1'b1;
        end
      end
    end
  end

  // Words past the last channel stay 0.
  always_comb begin
    init_data = '0;
    if (32'(init_addr[7:5]) < CHANNELS) begin
      case (init_addr[4:0])
        5'd1, 5'd3: init_data = CODE_BASE_RESET;
        5'd8: init_data = GAINS_RESET;
        default: init_data = '0;
      endcase
    end
  end

  // PORT B ARBITRATION
  // The ring also waits for the whole loop pass, so a write-back of older data never follows a ring write.
  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_addr;
  logic [31:0] b_write_data;
  logic [31:0] b_read_data;
  logic        ring_read_pending;

  assign ring_grant = ring_request && table_ready && !bias_valid && !filter_busy;

  always_comb begin
    b_enable = init_running;
    b_write = 1'b1;
    b_addr = init_addr;
    b_write_data = init_data;
    if (table_ready) begin
      if (bias_valid) begin
        b_addr = {bias_addr[5:3], 4'b0101, bias_addr[0]};
        b_write_data = bias_data;
      end else begin
        b_enable = ring_grant;
        b_write = ring_write;
        b_addr = ring_addr;
        b_write_data = ring_write_data;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_read_pending <= 1'b0;
    end else begin
      ring_read_pending <= ring_grant && !ring_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ring_read_pending) begin
      ring_read_data <= b_read_data;
    end
  end

  // PORT A
  logic        filter_read_pending;
  logic [31:0] a_read_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filter_read_pending <= 1'b0;
    end else begin
      filter_read_pending <= filter_enable && !filter_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (filter_read_pending) begin
      filter_read_data <= a_read_data;
    end
  end

  // MEMORY
  sram_tp_256x32 u_memory (
    .clk          (core_clk),
    .a_enable     (filter_enable),
    .a_write      (filter_write),
    .a_addr       (filter_addr),
    .a_write_data (filter_write_data),
    .a_read_data  (a_read_data),
    .b_enable     (b_enable),
    .b_write      (b_write),
    .b_addr       (b_addr),
    .b_write_data (b_write_data),
    .b_read_data  (b_read_data)
  );

endmodule
