# RING CLOCK AT THE PARTITIONS
# One tester clock drives the core_clk and ring_clk pads in shift mode, and
# each partition is signed with both clocks at its ports at once. The
# balanced core_clk tree reaches the partitions' pins about 0.6 ns after
# ring_clk (slow corner), so each ring_clk pin gets sg13g2_buf_4 cells, one at
# a time, until it is within 0.06 ns of its partition's core_clk arrival.
# Five cells at an estimated 0.12 ns each overshot by up to 0.16 ns.
proc clock_gap {partition} {
  set core_pin [get_pins -of_objects $partition -filter "lib_pin_name == core_clk"]
  set ring_pin [get_pins -of_objects $partition -filter "lib_pin_name == ring_clk"]
  return [expr {[get_property $core_pin arrival_max_rise] - [get_property $ring_pin arrival_max_rise]}]
}

proc match_ring_clocks {} {
  foreach partition [get_cells -filter "ref_name == trk_cluster"] {
    set ring_pin [get_pins -of_objects $partition -filter "lib_pin_name == ring_clk"]
    set before [clock_gap $partition]
    set count 0
    while {[clock_gap $partition] > 0.06 && $count < 12} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $ring_pin -buffer_name ring_match \
        -net_name ring_match_net -location [pin_location $ring_pin]
      [[sta::sta_to_db_pin $ring_pin] getNet] setSigType CLOCK
      estimate_parasitics -placement
      incr count
    }
    puts [format "ring clock: %s gap %.3f ns, %d sg13g2_buf_4, now %.3f ns" [get_full_name $partition] \
      $before $count [clock_gap $partition]]
  }
}

# RESET AND SCAN INPUTS
# Each scan input feeds a chain's first flop, and in shift mode each reset
# pin drives register resets directly. The balanced tree clocks those
# registers about 2.5 ns after the clock pad (fast corner), and the inputs
# may change at the clock's edge at the pins, so hold and removal need delay
# behind the pad. The same wires carry the functional reset to the
# synchronizers under the 7.299 ns bound, and the scan inputs have a
# functional budget of 2.92 ns. The repair alone put its delay cells on the
# long nets, where they drove up to 0.28 pF: the functional reset took
# 9.24 ns against 7.05 ns and scan_in[2] missed setup by 0.89 ns (slow).
# Delay cells therefore go in one at a time beside the pad, behind a
# sg13g2_buf_8 that drives the net, until hold has the repair's margin.
proc worst_hold {port} {
  set path [lindex [find_timing_paths -from $port -path_delay min -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

proc pad_output {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getName] eq "sg13g2_IOPadIn"} {
      return [sta::find_pin "[$pad getName]/p2c"]
    }
  }
  error "pad input delay: no input pad on [get_full_name $port]"
}

proc delay_pad_inputs {ports} {
  set core [[ord::get_db_block] getCoreArea]
  foreach port $ports {
    set name [string map {[ _ ] ""} [get_full_name $port]]
    set pad_output [pad_output $port]
    lassign [pin_location $pad_output] x y
    set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 5), [ord::dbu_to_microns [$core xMax]] - 5)}]
    set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 5), [ord::dbu_to_microns [$core yMax]] - 5)}]
    set before [worst_hold $port]
    set count 0
    # A scan input whose chain starts on ring_clk has no functional hold path.
    if {$before eq ""} {
      puts "pad input delay: $name has no hold path in this mode"
      continue
    }
    if {$before < 0.05} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pad_output] \
        -buffer_name input_drive_$name -net_name input_drive_net_$name -location [list $x $y]
      estimate_parasitics -placement
    }
    while {[worst_hold $port] < 0.05 && $count < 12} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pad_output] \
        -buffer_name input_delay_${name}_$count -net_name input_delay_net_${name}_$count -location [list $x $y]
      estimate_parasitics -placement
      incr count
    }
    puts [format "pad input delay: %s hold %.3f ns, %d delay cells, now %.3f ns" \
      $name $before $count [worst_hold $port]]
  }
}
