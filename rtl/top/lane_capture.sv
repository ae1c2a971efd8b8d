// Sample lane FIFO written from the pads on the falling lane clock edge and read on core_clk.
module lane_capture (
  input  logic       lane_clk,
  input  logic       lane_rst_pin_n,   // lane reset pin
  input  logic [7:0] lane_data,
  input  logic       core_clk,
  input  logic       core_rst_pin_n,   // core reset pin
  input  logic       core_rst_n,       // synchronized core reset
  input  logic       test_mode,
  input  logic       read_slot,        // alternate core cycles, shared by both lanes
  output logic       read_valid,
  output logic [7:0] read_data
);

  // GRAY POINTER HELPERS
  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  function automatic logic [3:0] gray_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary = gray_to_binary(gray) + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  // RESETS
  // Either pin clears the pointers of both sides at once, and each side is released by its own
  // synchronizer. So the two sides never disagree about the fill level after a reset of one side.
  logic either_rst_n;
  logic write_clk;
  logic write_rst_n;
  logic read_rst_n;

  assign either_rst_n = lane_rst_pin_n & core_rst_pin_n;
  assign write_clk = ~lane_clk;

  reset_sync u_write_reset (
    .clk       (write_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (core_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (read_rst_n)
  );

  // WRITE SIDE
  logic [3:0] write_ptr;       // Gray
  logic [3:0] read_ptr;        // Gray
  logic [3:0] read_ptr_lane;
  logic [3:0] write_ptr_core;
  logic [3:0] write_binary;
  logic       full;
  logic [7:0] entry [8];

  assign write_binary = gray_to_binary(write_ptr);
  assign full = (write_ptr == {~read_ptr_lane[3:2], read_ptr_lane[1:0]});

  always_ff @(negedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
    end else if (!full) begin
      write_ptr <= gray_increment(write_ptr);
    end
  end

  // Entry 0 is rewritten while the write side is in reset, but nothing reads it until the pointer moves.
  always_ff @(negedge lane_clk) begin
    if (!full) begin
      entry[write_binary[2:0]] <= lane_data;
    end
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_read_ptr_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_ptr),
    .q     (read_ptr_lane)
  );

  // READ SIDE
  logic       read_enable;
  logic [3:0] read_binary;

  sync_2ff #(
    .WIDTH (4)
  ) u_write_ptr_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (write_ptr),
    .q     (write_ptr_core)
  );

  assign read_binary = gray_to_binary(read_ptr);
  assign read_enable = (write_ptr_core != read_ptr) && read_slot;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
    end else if (read_enable) begin
      read_ptr <= gray_increment(read_ptr);
    end
  end

  // A sample already read goes on to the bus even if a lane reset follows.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= read_enable;
      if (read_enable) begin
        read_data <= entry[read_binary[2:0]];
      end
    end
  end

endmodule
