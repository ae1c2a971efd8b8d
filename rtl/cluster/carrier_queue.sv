// Three-entry circular queue of carrier values from the CORDIC to the mixer.
module carrier_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [15:0] push_value,
  input  logic        pop,
  output logic [15:0] head
);

  logic       in_reset;
  logic [1:0] write_index;
  logic [1:0] read_index;

  assign in_reset = ~rst_n;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (push) begin
      write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (pop) begin
      read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
    end
  end

  // ENTRIES
  // Each entry is clocked only when it is written. The queue starts full of zero carriers, which are the carriers
  // of the first three samples.
  logic        entry0_clk;
  logic        entry1_clk;
  logic        entry2_clk;
  logic [15:0] entry0;
  logic [15:0] entry1;
  logic [15:0] entry2;

  clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      ((push && write_index == 2'd0) || in_reset),
    .test_enable (test_mode),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      ((push && write_index == 2'd1) || in_reset),
    .test_enable (test_mode),
    .gated_clk   (entry1_clk)
  );

  clock_gate u_gate_entry2 (
    .clk         (clk),
    .enable      ((push && write_index == 2'd2) || in_reset),
    .test_enable (test_mode),
    .gated_clk   (entry2_clk)
  );

  always_ff @(posedge entry0_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= '0;
    end else begin
      entry0 <= push_value;
    end
  end

  always_ff @(posedge entry1_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1 <= '0;
    end else begin
      entry1 <= push_value;
    end
  end

  always_ff @(posedge entry2_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry2 <= '0;
    end else begin
      entry2 <= push_value;
    end
  end

  // HEAD
  always_comb begin
    case (read_index)
      2'd0: head = entry0;
      2'd1: head = entry1;
      default: head = entry2;
    endcase
  end

  // CHECKS
  // Registers, the reset synchronizer's among them, hold arbitrary values until the reset has acted,
  // so the checks arm at the first clock edge that finds the reset low and judge from the next one on.
  // The fill count serves only the checks.
  logic       checks_armed = 1'b0;
  logic [1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd3;
    end else begin
      count <= count - {1'b0, pop} + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(pop && count == 2'd0))
        else $error("carrier queue: a sample arrived before its carrier");
      assert (!(push && !pop && count == 2'd3))
        else $error("carrier queue: a carrier arrived with the queue full");
    end
  end

endmodule
