# DESIGN AND TIMING SETUP
proc open_stage {database} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  read_constraints $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_dont_use $::env(DONT_USE_CELLS)
}

# Any STA warning while the constraints are read stops the flow, because it
# means that a constraint names an object that does not exist.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
    error "constraints in $sdc match nothing or are rejected"
  }
}

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]

# The top exempts its reset pins and forwarded clock (see its checks.tcl).
proc check_level_constraints {} {
  if {$::env(DESIGN_NAME) eq "trk_cluster"} {
    check_constraints
  } else {
    source [file join $::flow_dir top checks.tcl]
    check_top_constraints
  }
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops \
          -generated_clocks -no_input_delay -no_output_delay]} {
    error "timing setup is incomplete"
  }
}

# Every supply pin must be on its net, and each net must reach the block's
# pins without a floating piece. Unplaced cells are not judged by the grid check.
proc check_supplies {stage} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    error "[llength $open_pins] supply pins are unconnected, for example [lindex $open_pins 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/${stage}_$net.rpt
  }
}

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

# Stages after the clock tree read the SDC again, so that port budgets count
# from the built tree's mean arrival at the registers.
proc reread_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  set summary [open $reports/$stage.rpt w]
  puts $summary [format "setup WNS (slow, 5%% OCV)  %.3f ns" [sta::worst_slack -max -corner slow]]
  puts $summary [format "setup TNS (slow, 5%% OCV)  %.3f ns" [sta::total_negative_slack -max -corner slow]]
  puts $summary [format "hold WNS (fast, 5%% OCV)   %.3f ns" [sta::worst_slack -min -corner fast]]
  puts $summary [format "hold TNS (fast, 5%% OCV)   %.3f ns" [sta::total_negative_slack -min -corner fast]]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $summary [format "standard cells            %d" $cells]
  puts $summary [format "standard cell area        %.0f um2" $area]
  close $summary
  puts [exec cat $reports/$stage.rpt]
}

# REBUFFER CHAINS
# repair_timing strings dozens of rebuffer cells in series on some two-pin
# nets (45 buf_1 cells, 5 ns, on one accumulator input). Those chains are taken
# out cell by cell, since remove_buffers with a list strips every buffer, and
# the paths are repaired again by sizing alone.
proc is_rebuffer {inst} {
  expr {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc remove_rebuffer_chains {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {[llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    set drivers [lsearch -all -inline -not -exact [[$input getNet] getITerms] $input]
    set feeds_rebuffer [expr {[llength $loads] == 1 && [is_rebuffer [[lindex $loads 0] getInst]]}]
    set fed_by_rebuffer [expr {[llength $drivers] == 1 && [is_rebuffer [[lindex $drivers 0] getInst]]}]
    if {$feeds_rebuffer || $fed_by_rebuffer} {
      lappend chain $inst
    }
  }
  foreach inst $chain {
    take_out_buffer $inst
  }
  puts "removed [llength $chain] rebuffer cells in chains"
}

# Takes one buffer (pins A and X) out of the database: its loads go back onto
# the net that fed it, and its output net is destroyed. Returns the number of
# loads moved.
proc take_out_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads [lsearch -all -inline -not -exact [$output_net getITerms] [$inst findITerm X]]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input_net
  }
  odb::dbNet_destroy $output_net
  return [llength $loads]
}

# FILLER CELLS
# Routed rounds fill the rows with the widest filler that fits first. The
# kit's sg13g2_fill_8 and sg13g2_fill_4 carry 36.7% and 34.3% Activ against
# sg13g2_fill_2's 29.5%, and the partitions' rows are about 40% filler, so
# the global Activ density rises without a device added (the fill cells have
# none). With sg13g2_fill_1 and sg13g2_fill_2 alone the top's global Activ
# density was 34.29% against 35% (top-eco-5).
proc place_fillers {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}

# REROUTED NETS
# The signal nets of the cells whose names a dict of known names leaves out,
# with every net that carries a wire of type NONE: the antenna check builds
# such wires from the global routes and leaves some behind, and the detailed
# router refuses them (DRT-0310). Returns a dict of name and net.
proc nets_to_reroute {block known} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getWireType] eq "NONE"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Takes the wires off each net of a dict of name and net; returns how many had one.
proc remove_wires {nets} {
  set removed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

# ANTENNAS AFTER DETAILED ROUTING
# Each repair needs another detailed route over the changed nets, and the
# diodes need room, so the fill comes out first and goes back after.
# Each round's detailed route gets ANTENNA_ROUTE_ITERATIONS, where set, or
# else DETAILED_ROUTE_ITERATIONS.
proc repair_routed_antennas {stage} {
  set iterations [expr {[info exists ::env(ANTENNA_ROUTE_ITERATIONS)] ?
    $::env(ANTENNA_ROUTE_ITERATIONS) : $::env(DETAILED_ROUTE_ITERATIONS)}]
  set rounds 0
  set block [ord::get_db_block]
  while {[check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.rpt] > 0 && $rounds < 3} {
    remove_fillers
    # With ANTENNA_RIPUP, each net that gets a diode loses its wires and is
    # routed again from its global route, so that the detailed route's first
    # pass routes it whole rather than mending it in its last passes.
    set ripup [info exists ::env(ANTENNA_RIPUP)]
    if {$ripup} {
      set known {}
      foreach inst [$block getInsts] {
        dict set known [$inst getName] 1
      }
      global_route -start_incremental
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    if {$ripup} {
      set nets [nets_to_reroute $block $known]
      remove_wires $nets
      puts "antennas: [dict size $nets] nets with new diodes routed again"
      global_route -end_incremental
    }
    place_fillers
    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -drc_report_iter_step 1 \
      -droute_end_iter $iterations -verbose 1
    incr rounds
  }
}

# Repair puts a new buffer beside its driver, which on a pad's net lies in the
# pad ring, out of reach of legalization. Such cells start inside the core.
proc move_into_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      puts "[$inst getName] moved into the core"
      $inst setLocation $inside_x $inside_y
    }
  }
}

# OUTPUT WINDOW
# A port's pad input that its flop drives straight gets an sg13g2_buf_16 at
# the pad, as the synthesized pad drivers are. Returns the launching flop.
proc window_pad_buffer {port prefix} {
  set name [get_full_name $port]
  set pad_input [get_pins -of_objects [get_cells "u_pad_$name"] -filter "lib_pin_name == c2p"]
  set net [get_nets -of_objects $pad_input]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "output window: $name has [llength $driver] drivers at its pad"
  }
  set cell [get_cells -of_objects $driver]
  if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]] == 0} {
    set start [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] startpoint]
    return [get_cells -of_objects $start]
  }
  set tag [string map {[ _ ] _} $name]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net -buffer_name ${prefix}_pad_$tag \
    -net_name ${prefix}_pad_net_$tag \
    -location [pin_location $pad_input]
  return $cell
}

# A port's launch flop may drive other loads besides the pad, such as the
# next flop of a scan chain: meas_frame's register drove a scan input
# 1.6 mm away (303 fF, 0.97 ns) and missed its window's setup by 0.736 ns
# (slow, top-mends-route-1). Its other loads go behind a buffer beside it.
# Returns the number of loads moved.
proc split_port_loads {port prefix} {
  set name [get_full_name $port]
  set pad_input [get_pins -of_objects [get_cells "u_pad_$name"] -filter "lib_pin_name == c2p"]
  set start [get_cells -of_objects [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] startpoint]]
  set q [get_pins -of_objects $start -filter "direction == output"]
  if {[llength $q] != 1} {
    error "port loads: $name's launch flop has [llength $q] outputs"
  }
  # The load on the way to the pad: the pad itself or the buffer that drives it.
  set pad_net [get_nets -of_objects $pad_input]
  set pad_driver [get_cells -of_objects [get_pins -of_objects $pad_net -filter "direction == output"]]
  set others {}
  foreach load [get_pins -of_objects [get_nets -of_objects $q] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_full_name $load] eq [get_full_name $pad_input] || [get_full_name $cell] eq [get_full_name $pad_driver]} continue
    lappend others $load
  }
  if {[llength $others] > 0} {
    set tag [string map {[ _ ] _} $name]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $others -buffer_name ${prefix}_split_$tag \
      -net_name ${prefix}_split_net_$tag -location [pin_location $q]
  }
  return [llength $others]
}

# A pin's location in microns, where a buffer beside it goes.
proc pin_location {pin} {
  set point [[sta::sta_to_db_pin $pin] getAvgXY]
  return [list [ord::dbu_to_microns [lindex $point 1]] [ord::dbu_to_microns [lindex $point 2]]]
}

# One more buffer in front of the flop's clock pin, beside it.
proc window_launch_buffer {flop name} {
  set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin -buffer_name $name -net_name ${name}_net \
    -location [pin_location $clock_pin]
}

# The buffer that drives the flop's clock pin, if its name matches pattern,
# is taken out and the pin joins the buffer's input net. Returns that net,
# whose wire no longer reaches the pin, or "" with no such buffer.
proc remove_clock_buffer {flop pattern} {
  set clock_pin [[sta::sta_to_db_inst $flop] findITerm CLK]
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match $pattern [$driver getName]]} {
    return ""
  }
  if {[llength [$net getITerms]] != 2} {
    error "clock buffer [$driver getName] drives more than the clock pin of [get_full_name $flop]"
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  $clock_pin disconnect
  $clock_pin connect $input_net
  odb::dbNet_destroy $net
  return $input_net
}

# The launch buffer that drives the flop's clock pin is taken out. Returns 0
# with none.
proc window_remove_launch_buffer {flop} {
  return [expr {[remove_clock_buffer $flop *launch*] ne ""}]
}
