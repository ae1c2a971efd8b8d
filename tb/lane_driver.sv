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
  // Edge k of the lane clock's grid (edge 0 at first_rise_ps) launches byte k of the pattern. A lane that starts late
  // or stops leaves edges without a launch, so the log numbers the launches that took place.
  longint     launches = 0;
  longint     grid_edge = 0;
  realtime    launch_time [0:HISTORY-1];
  realtime    write_time [0:HISTORY-1];
  logic [7:0] launch_value [0:HISTORY-1];

  function automatic logic [7:0] value(longint edge_index);
    if (!from_table)
      return edge_index[7:0] + count_base;
    if (edge_index < longint'(table_length))
      return table_data[int'(edge_index)];
    return 8'h00;
  endfunction

  function automatic realtime launch_of(longint index);
    return launch_time[int'(index % HISTORY)];
  endfunction

  function automatic realtime write_of(longint index);
    return write_time[int'(index % HISTORY)];
  endfunction

  function automatic logic [7:0] launched(longint index);
    return launch_value[int'(index % HISTORY)];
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
  // Every fourth sample is the complement of itself from the rising edge until it becomes valid 1.5 ns later, so a
  // capture outside the valid window shows as a wrong sample. The others change at the edge. Data changes in the
  // edge's own time step, ahead of the edge, because every separate time step costs the simulation a pass over the
  // whole design. Clearing running stops the clock low at the end of a period, and the lane resumes on the same grid.
  initial begin
    realtime half;
    realtime last_rise;
    rxclk = 1'b0;
    data = 8'h00;
    wait (running);
    grid_edge = ($realtime > first_rise_ps) ? longint'($ceil(($realtime - first_rise_ps) / period_ps)) : 0;
    #(first_rise_ps + real'(grid_edge) * period_ps - $realtime);
    forever begin
      logic [7:0] sample;
      bit invalid_first;
      half = period_ps / 2.0;
      sample = value(grid_edge);
      invalid_first = grid_edge[1:0] == 2'd0;
      data = invalid_first ? ~sample : sample;
      rxclk = 1'b1;
      last_rise = $realtime;
      launch_time[int'(launches % HISTORY)] = $realtime;
      write_time[int'(launches % HISTORY)] = $realtime + half;
      launch_value[int'(launches % HISTORY)] = sample;
      if (invalid_first) begin
        #1500.0;
        data = sample;
        #(half - 1500.0);
      end else begin
        #(half);
      end
      rxclk = 1'b0;
      launches = launches + 1;
      grid_edge = grid_edge + 1;
      #(half);
      if (!running) begin
        longint skipped;
        wait (running);
        skipped = longint'($ceil(($realtime - last_rise) / period_ps)) - 1;
        grid_edge = grid_edge + skipped;
        #(last_rise + real'(skipped + 1) * period_ps - $realtime);
      end
    end
  end

endmodule
