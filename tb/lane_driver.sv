module lane_driver (
  output logic       rxclk,
  output logic [7:0] data
);

  localparam int HISTORY = 1 << 17;
  localparam int TABLE_SIZE = 1 << 18;

  // SETTINGS
  realtime period_ps = 16667.0;
  realtime first_rise_ps = 1000.25;
  bit      running = 1'b0;
  bit      from_table = 1'b0;
  logic [7:0] count_base = 8'h00;     // first byte of the counting pattern
  int      table_length = 0;
  logic [7:0] table_data [0:TABLE_SIZE-1];

  // LAUNCH LOG
  longint  launches = 0;
  realtime launch_time [0:HISTORY-1];
  realtime write_time [0:HISTORY-1];

  function automatic logic [7:0] value(longint index);
    if (!from_table)
      return index[7:0] + count_base;
    if (index < longint'(table_length))
      return table_data[int'(index)];
    return 8'h00;
  endfunction

  function automatic realtime launch_of(longint index);
    return launch_time[int'(index % HISTORY)];
  endfunction

  function automatic realtime write_of(longint index);
    return write_time[int'(index % HISTORY)];
  endfunction

  // Oldest launch still held in the log
  function automatic longint oldest();
    return (launches > HISTORY) ? launches - HISTORY : 0;
  endfunction

  // First launch whose falling (write) edge is at or after time
  function automatic longint first_written_after(realtime time_ps);
    longint low = oldest();
    longint high = launches;
    while (low < high) begin
      longint middle = (low + high) / 2;
      if (write_of(middle) >= time_ps)
        high = middle;
      else
        low = middle + 1;
    end
    return low;
  endfunction

  // DATA AND CLOCK
  // Data changes to the complement one nanosecond ahead of each rising edge, so a capture outside the valid window
  // shows as a wrong sample.
  initial begin
    rxclk = 1'b0;
    data = 8'h00;
    wait (running);
    #(first_rise_ps - $realtime);
    forever begin
      realtime half;
      rxclk = 1'b1;
      half = period_ps / 2.0;
      launch_time[int'(launches % HISTORY)] = $realtime;
      write_time[int'(launches % HISTORY)] = $realtime + half;
      #1500.0;
      data = value(launches);
      #(half - 1500.0);
      rxclk = 1'b0;
      #(half - 1000.0);
      data = ~value(launches);
      launches = launches + 1;
      #1000.0;
    end
  end

endmodule
