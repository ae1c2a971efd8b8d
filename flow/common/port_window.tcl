source [file join [file dirname [info script]] stage.tcl]

# OUTPUT WINDOW MEASUREMENT
# Runs with one corner loaded. With two, the forwarded clock's latency mixes
# them, and the window read -4.4 ns of setup and -4.9 ns of hold at once.
# Each port in ECO_CENTER_PORTS gets its pad buffer, then launch buffers one
# at a time while its hold misses and its setup slack exceeds its hold slack
# by more than 0.1 ns, four at most; a port late the other way loses launch
# buffers the same way. Each port moves one way only: where one buffer
# swings the window past both edges, stepping back and forth never ended
# (meas_data[6], -0.006 ns of hold at one count and -0.002 ns of setup at
# the next). The counts go to the ECO round, which makes the same edits;
# this session writes no database.
open_stage $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
reread_constraints_after_tree
read_spef $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef

if {[info exists ::env(ECO_SPLIT_PORTS)]} {
  foreach port [get_ports $::env(ECO_SPLIT_PORTS)] {
    puts "window: [get_full_name $port]: [split_port_loads $port measure] other loads behind a buffer"
  }
}
set file [open $::env(REPORTS_DIR)/$::env(ECO_STAGE)_port_window.txt w]
foreach port [get_ports $::env(ECO_CENTER_PORTS)] {
  set name [get_full_name $port]
  set flop [window_pad_buffer $port measure]
  set added 0
  set direction 0
  while {1} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $port] 0] slack]
    puts [format "window: %s launch +%d buffers: setup %.3f ns, hold %.3f ns" $name $added $setup $hold]
    if {$direction >= 0 && $hold < 0 && $setup - $hold > 0.1 && $added < 4} {
      window_launch_buffer $flop measure_launch_${added}_[string map {[ _ ] _} $name]
      incr added
      set direction 1
    } elseif {$direction <= 0 && $setup < 0 && $hold - $setup > 0.1 && $added > -4 &&
              [window_remove_launch_buffer $flop]} {
      incr added -1
      set direction -1
    } else {
      break
    }
  }
  puts $file [format "%s %d %.3f %.3f" $name $added $setup $hold]
}
close $file
