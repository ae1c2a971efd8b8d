source [file join [file dirname [info script]] stage.tcl]

# TIMING ECO ON THE ROUTED DATABASE
# Sign-off's extraction found misses that the routed stage's estimates did
# not show, chiefly at the SRAMs' data inputs. Each round reads sign-off's
# parasitics of its source database for each corner, repairs setup by sizing
# and hold by buffering, and reroutes only the nets whose pins changed.
set source $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
open_stage $::env(RESULTS_DIR)/$source.odb
reread_constraints_after_tree
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
}
report_stage ${stage}_before

# The next drive strength of a cell's kind, two or four times its own.
# Returns 0 where the kit has none.
proc upsize_cell {cell master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
    return 0
  }
  foreach stronger [list [expr {$strength * 2}] [expr {$strength * 4}]] {
    if {[llength [get_lib_cells -quiet */${family}_$stronger]] > 0} {
      replace_cell $cell ${family}_$stronger
      return 1
    }
  }
  return 0
}

# Each cell's master, location and the net on each of its pins: a pin swap
# keeps the first two and changes the third.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_state $inst]
}

# REPAIR
# Setup is repaired by sizing and pin swaps alone. They keep every net, so the
# extracted parasitics hold through the repair. The first ECO also buffered,
# and sign-off's setup went from -1.226 to -2.030 ns: its buffers on long nets
# were judged without wires until rerouted, and one sg13g2_buf_1 then drove
# 226 fF (runs/clock_tree_and_routing.rst). Hold buffers go in beside the
# pins they delay, on short nets.
remove_fillers
global_route -start_incremental

# ELECTRICAL MISSES
# The round's own report misses what only sign-off's extraction shows (a
# slew 0.02 ns over and an SRAM output 4 fF over in top-eco-3), so sign-off's
# reports, named in ECO_DRV_REPORTS, are read as well.
set drv_reports [list $::env(REPORTS_DIR)/${stage}_before_drv.rpt]
if {[info exists ::env(ECO_DRV_REPORTS)]} {
  lappend drv_reports {*}$::env(ECO_DRV_REPORTS)
}
set misses {}
foreach drv_report $drv_reports {
  set section ""
  set file [open $drv_report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {$section in {slew capacitance} && [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] &&
        [lsearch -exact $misses $pin] < 0} {
      lappend misses $section $pin
    }
  }
  close $file
}

# SRAM OUTPUTS AND SCAN INPUTS
# The SRAMs' outputs allow 64 fF, and some of their nets across the block
# carry up to 89 fF, so each such output gets a buffer at its pin that drives
# the net. The scan inputs get one too, as every other port has. Buffers are
# named here, starting with a letter: insert_buffer crashed while naming one
# itself.
set buffered 0
set prefix eco_[string map {_eco ""} $stage]
set drivers {}
foreach {kind name} $misses {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {$kind eq "capacitance" && [string match *u_macro/* $name]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ${prefix}_buffer_$buffered \
      -net_name ${prefix}_net_$buffered \
      -location [pin_location $pin]
    incr buffered
  } else {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name $driver] $driver
    }
  }
}
# A scan input that already feeds a buffer or a pad (at the top) is left.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set masters [lmap iterm [[$bterm getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength [lsearch -all -regexp $masters {^sg13g2_(buf_|IOPad)}]] > 0} continue
  set net [get_nets -quiet [string map {[ \[ ] \]} [[$bterm getNet] getName]]]
  if {[llength $net] != 1} {
    error "scan input [$bterm getName]: its net was not found"
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -buffer_name ${prefix}_buffer_$buffered -net_name ${prefix}_net_$buffered
  incr buffered
}
puts "eco: $buffered buffers at SRAM outputs and scan inputs"

# SLEW AND LOAD
# Any other driver of a net over its slew or capacitance limit takes the next
# drive strength of its kind. A partition's output counts as a driver with
# no stronger size; pads are left alone.
set resized 0
set weak {}
dict for {name driver} $drivers {
  set cell [get_cells -of_objects $driver]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {$master eq "trk_cluster"} {
    lappend weak $driver
  } elseif {![regexp {^(.*)_([0-9]+)$} $master]} {
    continue
  } elseif {[upsize_cell $cell $master]} {
    incr resized
  } else {
    lappend weak $driver
  }
}
puts "eco: $resized drivers resized for slew or load"

# A driver with no stronger size (a CORDIC o21ai_1 on both carrier queues,
# hold delay cells on SRAM data pins) gets a buffer beside it that takes
# over the whole net. Earlier rounds left these misses standing.
if {[info exists ::env(ECO_BUFFER_WEAK)]} {
  foreach driver $weak {
    set net [get_nets -of_objects $driver]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ${prefix}_buffer_$buffered \
      -net_name ${prefix}_net_$buffered \
      -location [pin_location $driver]
    incr buffered
  }
  puts "eco: [llength $weak] weak drivers buffered"
}

# SRAM CLOCK SKEW
# The clock tree puts the SRAMs on the macro tree with the partitions' clock
# pins, whose flops sit behind the partition's own tree, so the top's SRAMs
# are clocked about 1.7 ns before the top's flops (top-route-3). Their inputs
# then miss setup while their outputs have time to spare. With ECO_MACRO_SKEW,
# each such SRAM's clock pin gets buffers, one at a time, until the worst
# input and the worst output slack are within 0.3 ns of each other or the
# output slack falls to 0.25 ns; eight at most.
proc eco_worst_slack {args} {
  set ends [find_timing_paths -path_delay max {*}$args]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}
if {[info exists ::env(ECO_MACRO_SKEW)]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/A_CLK]
    set inputs [get_pins -quiet $name/A_* -filter "direction == input"]
    set outputs [get_pins -quiet $name/A_DOUT*]
    set added 0
    while {1} {
      set slack_in [eco_worst_slack -to $inputs]
      set slack_out [eco_worst_slack -from $outputs]
      puts [format "eco: %s clock +%d buffers: inputs %.3f ns, outputs %.3f ns" $name $added $slack_in $slack_out]
      if {$slack_in >= 0 || $slack_out - $slack_in < 0.3 || $slack_out < 0.25 || $added >= 8} break
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin \
        -buffer_name ${prefix}_skew_${added}_[$inst getId] -net_name ${prefix}_skew_net_${added}_[$inst getId] \
        -location [pin_location $clock_pin]
      incr added
    }
  }
}

# ENDPOINT SKEW
# A flop that misses setup while the paths it launches have time to spare
# takes buffers on its clock pin, one at a time, under the same rule as the
# SRAMs, six at most. Hold repair follows. The 32-bit subtraction into the
# result intake's low_data and high_data registers missed by 0.67 ns after
# sizing (top-eco-3).
if {[info exists ::env(ECO_ENDPOINT_SKEW)]} {
  set flops {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -of_objects [get_property $end endpoint]]
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]] == 1} {
      dict set flops [get_full_name $cell] $cell
    }
  }
  set skewed 0
  dict for {name cell} $flops {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set added 0
    while {1} {
      set slack_in [eco_worst_slack -to $inputs]
      set slack_out [eco_worst_slack -from $cell]
      if {$slack_in >= 0 || $slack_out - $slack_in < 0.3 || $slack_out < 0.25 || $added >= 6} break
      window_launch_buffer $cell ${prefix}_endpoint_${added}_$skewed
      incr added
    }
    puts [format "eco: %s clock +%d buffers: inputs %.3f ns, outputs %.3f ns" $name $added $slack_in $slack_out]
    incr skewed
  }
}

# SYNCHRONIZER CLOCKS
# The eighth top round (5_10_eco) gave each reset synchronizer flop six
# clock buffers for a functional recovery miss. Sign-off bounds those pins
# by a maximum delay that ignores clock latency, so the buffers did not
# count there (+0.302 ns without them, top-eco-11), while in shift mode
# they made the same pins miss removal by up to 0.213 ns at the fast corner,
# made the lane clock skews fail and launched the core reset into the
# partitions 0.3 ns late. Each flop that a pattern in ECO_UNSKEW names
# loses every endpoint-skew buffer on its clock pin, and the pin goes back
# onto the net that fed the chain.
set extra_nets {}
if {[info exists ::env(ECO_UNSKEW)]} {
  set unskewed 0
  set taken 0
  foreach pattern $::env(ECO_UNSKEW) {
    set flops [get_cells $pattern]
    if {[llength $flops] == 0} {
      error "ECO_UNSKEW: no flop matches $pattern"
    }
    foreach flop $flops {
      if {[llength [get_pins -quiet -of_objects $flop -filter "lib_pin_name == CLK"]] == 0} continue
      set count 0
      set feed ""
      while {[set net [remove_clock_buffer $flop *_endpoint_*]] ne ""} {
        set feed $net
        incr count
      }
      if {$count > 0} {
        lappend extra_nets $feed
        incr unskewed
        incr taken $count
        puts "eco: [get_full_name $flop] clock -$count buffers"
      }
    }
  }
  if {$taken == 0} {
    error "ECO_UNSKEW: no endpoint-skew buffer found on the flops named"
  }
  puts "eco: $taken endpoint-skew buffers taken out at $unskewed flops"
}

# REMOVED DELAY
# A buffer or delay cell named in ECO_REMOVE_BUFFERS is taken out, and its
# loads go back onto the net that fed it. At the top the shift round's hold
# repair put two delay cells after core_rst_n's pad, and the round's own cells
# at the L1 capture's read-reset synchronizer served l1_rst_n's removal behind
# the gate that both pins share; core_rst_n's functional path passed all of
# them and missed its 7.299 ns bound by 1.417 ns (top-mends-2). Each cell is
# taken out by name (take_out_buffer in stage.tcl), since remove_buffers with
# an unmatched name strips every buffer.
if {[info exists ::env(ECO_REMOVE_BUFFERS)]} {
  set removed 0
  foreach name $::env(ECO_REMOVE_BUFFERS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO_REMOVE_BUFFERS: no cell $name"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      error "ECO_REMOVE_BUFFERS: $name is a $master, not a buffer or delay cell"
    }
    set input_net [[$inst findITerm A] getNet]
    if {[llength [[[$inst findITerm X] getNet] getBTerms]] > 0} {
      error "ECO_REMOVE_BUFFERS: $name drives a port"
    }
    set moved [take_out_buffer $inst]
    lappend extra_nets $input_net
    puts "eco: $name ($master) taken out, $moved loads onto [$input_net getName]"
    incr removed
  }
}

# PIN DELAY
# ECO_PIN_DELAY pairs a cell's input pin with a buffer or delay cell, which
# goes in beside the pin and delays it alone. In shift mode l1_rst_n reaches
# the lane 1 pointer flops through the test-mode bypass (a nand2 input that
# the functional mode holds off) and missed removal there by 0.062 ns (fast,
# top-eco-11). A clock pin named here is clocked later.
if {[info exists ::env(ECO_PIN_DELAY)]} {
  set delayed 0
  foreach {name cell} $::env(ECO_PIN_DELAY) {
    set pin [get_pins $name]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name ${prefix}_delay_$delayed -net_name ${prefix}_delay_net_$delayed \
      -location [pin_location $pin]
    puts "eco: $cell at $name"
    incr delayed
  }
}

# DELAY CELL SIZE
# The flow's hold repair can put a delay cell on a driver's whole net, where
# it delays every setup path from that driver too. At the top a
# sg13g2_dlygate4sd3_1 behind the bias writer's est_request register took
# 0.68 ns of a path that missed setup by 0.57 ns, while the hold path that it
# served, into the estimator SRAM's A_MEN, had 0.23 ns to spare (fast,
# 5_4_eco of top-balance-1). Each driver pin named in ECO_DELAY_RESIZE has the delay
# cells on its net take the cell given with it, and the hold repair below
# takes up what the shorter cell leaves.
# ECO_BUFFER_RESIZE does the same for the buffers on a driver's net, such as
# one that an earlier round put beside a partition's output pin.
foreach {setting pattern} {ECO_DELAY_RESIZE sg13g2_dlygate* ECO_BUFFER_RESIZE sg13g2_buf_*} {
  if {![info exists ::env($setting)]} continue
  foreach {name cell} $::env($setting) {
    set resized 0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[string match $pattern [get_property $inst ref_name]]} {
        replace_cell $inst $cell
        incr resized
      }
    }
    if {$resized == 0} {
      error "$setting: no $pattern cell on the net of $name"
    }
    puts "eco: $resized $pattern cells behind $name now $cell"
  }
}

# UPSIZED CELLS
# A path that only flat timing sees failing is left alone by the repair,
# which times the partitions by their views. Each cell named in ECO_UPSIZE
# takes the next drive strength of its kind, two or four times its own, or,
# with none (sg13g2_o21ai_1), a sg13g2_buf_4 beside its output that takes
# over the net.
if {[info exists ::env(ECO_UPSIZE)]} {
  set upsized 0
  foreach name $::env(ECO_UPSIZE) {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[upsize_cell $cell $master]} {
      puts "eco: $name upsized from $master"
    } else {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $output] != 1} {
        error "ECO_UPSIZE: $name ($master) has no stronger size and [llength $output] outputs"
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $output] \
        -buffer_name ${prefix}_upsize_$upsized -net_name ${prefix}_upsize_net_$upsized \
        -location [pin_location $output]
      puts "eco: $name ($master) buffered at its output"
    }
    incr upsized
  }
}

# CLOCK REPEATERS
# A register far from its leaf buffer gets the leaf's slew degraded by the
# wire. The top's ring_out register stands by its pad, 1.24 mm from the ring
# node's leaf buffer that the tree builder gave it, and its clock pin read
# 273 ps against the 150 ps limit (typical corner, top-balance-1). Each pin
# named in ECO_CLOCK_REPEATERS, with a count, gets that many sg13g2_buf_8
# cells spaced evenly on the way from its driver, the last driving the pin
# alone.
if {[info exists ::env(ECO_CLOCK_REPEATERS)]} {
  foreach {name count} $::env(ECO_CLOCK_REPEATERS) {
    set pin [get_pins $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "ECO_CLOCK_REPEATERS: $name has [llength $driver] drivers"
    }
    lassign [pin_location $driver] x0 y0
    lassign [pin_location $pin] x1 y1
    set load $pin
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      set tag ${prefix}_repeater_[incr ::clock_repeaters]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load -buffer_name $tag -net_name ${tag}_net \
        -location [list $x $y]
      [[sta::sta_to_db_pin $load] getNet] setSigType CLOCK
      set load [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] \
        -filter "direction == output"]] -filter "direction == input"]
    }
    [[sta::sta_to_db_pin $load] getNet] setSigType CLOCK
    puts "eco: $count clock repeaters to $name"
  }
}

# DRIVER BUFFERS
# A partition's output drives the top's wire from its own output buffer,
# which the partition's view times with a light load. In flat timing
# u_cluster3's result_valid drove 0.77 pF from that buffer, and the intake's
# first gate behind it took 1.19 ns at the slow corner (top-balance-1). Each
# driver pin named in ECO_DRIVER_BUFFER gets the cell given with it beside
# the pin, which takes over the whole net.
if {[info exists ::env(ECO_DRIVER_BUFFER)]} {
  set driven 0
  foreach {name cell} $::env(ECO_DRIVER_BUFFER) {
    set pin [get_pins $name]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -buffer_name ${prefix}_driver_$driven \
      -net_name ${prefix}_driver_net_$driven -location [pin_location $pin]
    puts "eco: $cell beside $name"
    incr driven
  }
}

# OUTPUT WINDOW
# The measurement port's data must change within 1.0 ns of its forwarded
# clock at the pads, on both edges. The clock leaves through its divider
# flop and the kept gate, a stage more than the data, so the data came out
# early: hold missed by up to 0.25 ns while setup had 0.26 ns or more
# (top-route-3, slow corner). Buffers on the launching flops' clock pins move
# the launch, rise and fall alike, without slowing the data's edges. Their
# counts come from port_window.tcl, which measures with one corner loaded.
# ECO_SPLIT_PORTS names ports whose launch flops first lose their other
# loads (stage.tcl), as in the window's measurement.
if {[info exists ::env(ECO_SPLIT_PORTS)]} {
  foreach port [get_ports $::env(ECO_SPLIT_PORTS)] {
    puts "eco: [get_full_name $port]: [split_port_loads $port $prefix] other loads behind a buffer"
  }
}
if {[info exists ::env(ECO_PORT_WINDOW)]} {
  set file [open $::env(ECO_PORT_WINDOW)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name count setup hold
    set flop [window_pad_buffer [get_ports $name] $prefix]
    for {set index 0} {$index < $count} {incr index} {
      window_launch_buffer $flop ${prefix}_launch_${index}_[string map {[ _ ] _} $name]
    }
    for {set index 0} {$index < -$count} {incr index} {
      if {![window_remove_launch_buffer $flop]} {
        error "output window: $name has no launch buffer left to take out"
      }
    }
    puts "eco: $name: $count launch buffers (setup $setup ns, hold $hold ns with them)"
  }
  close $file
}

# LANE PAD-TO-FLOP MATCH
# Each lane data pin's delay from its pad to the capture flops must lie within
# 1.0 ns of its lane clock's. At the slow corner l1_data[1] rising reached its
# flops 1.102 ns ahead of the clock and l1_data[0] 0.976 ns ahead, while the
# same pins falling stood at -0.41 and -0.21 ns (make lane-skew on top-eco-4).
# Each pin named in ECO_LANE_DELAY gets a delay cell at its pad's core output,
# which then drives the pin's whole net. Setup on these inputs had 5.8 ns.
if {[info exists ::env(ECO_LANE_DELAY)]} {
  set delayed 0
  foreach port $::env(ECO_LANE_DELAY) {
    set pad_pin [get_pins u_pad_${port}/p2c]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pad_pin] \
      -buffer_name ${prefix}_lane_$delayed -net_name ${prefix}_lane_net_$delayed \
      -location [pin_location $pad_pin]
    puts "eco: delay cell after the pad of $port"
    incr delayed
  }
}

# PAD INPUT DELAY
# In shift mode a reset pin drives its synchronizers' resets directly, and
# their removal check counts from the routed tree's arrival, which the
# placement estimates of the tree stage put too early: on the mended RTL's
# routed top l2_rst_n missed removal at its synchronizer by 0.790 ns (slow,
# top-mends-2). The cells delay every load of the pin, its functional path
# too, which has a bound of its own. ECO_PAD_DELAY pairs a
# port with a delay cell, which goes in at the pad's core output and drives
# its whole net; a port named twice gets two cells in a row.
if {[info exists ::env(ECO_PAD_DELAY)]} {
  set delayed 0
  foreach {port cell} $::env(ECO_PAD_DELAY) {
    set pad_pin [get_pins u_pad_${port}/p2c]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pad_pin] \
      -buffer_name ${prefix}_pad_$delayed -net_name ${prefix}_pad_net_$delayed \
      -location [pin_location $pad_pin]
    puts "eco: $cell after the pad of $port"
    incr delayed
  }
}

# SLOW DRIVERS ON FAILING PATHS
# On the top's first routed database, most setup misses had one stage whose
# driver, a weak gate such as sg13g2_a22oi_1 or sg13g2_o21ai_1, drove a long
# net to an SRAM pin with a slew of 2 ns or more (runs/fourth_pass.rst). On the
# worst path to each failing endpoint, a driver whose output slew passes
# ECO_SLOW_SLEW ns takes the next drive strength of its kind or, with none, a
# buffer beside it that takes over the net. The buffer drives the wire that
# the gate drove before, so the wire stays as extracted.
if {[info exists ::env(ECO_SLOW_SLEW)]} {
  set limit $::env(ECO_SLOW_SLEW)
  set path_report $::env(REPORTS_DIR)/${stage}_slow_paths.rpt
  report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
    -fields {fanout cap slew} -digits 3 > $path_report
  set file [open $path_report]
  set text [read $file]
  close $file
  set slow {}
  set lines 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+[0-9]+\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \((\S+)\)$} $line -> cap slew name master]} {
      incr lines
      if {$slew > $limit && ![string match *IOPad* $master] && ![string match RM_* $master] &&
          ![string match trk_cluster $master]} {
        dict set slow $name [list $master $cap $slew]
      }
    }
  }
  # Where setup has no miss left the report says so, and the step does nothing.
  if {$lines == 0 && ![string match "*No paths found.*" $text]} {
    error "slow drivers: no output pin read from $path_report"
  }
  set upsized 0
  set split 0
  dict for {name facts} $slow {
    lassign $facts master cap slew
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    if {[upsize_cell $cell $master]} {
      incr upsized
    } else {
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell [expr {$cap > 0.15 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] -net $net \
        -buffer_name ${prefix}_slow_$split -net_name ${prefix}_slow_net_$split \
        -location [pin_location $pin]
      incr split
    }
    puts [format "eco: slow driver %s (%s, %.3f pF, slew %.3f ns)" $name $master $cap $slew]
  }
  puts "eco: [dict size $slow] slow drivers on failing paths, $upsized resized, $split buffered"
}

# SHIFT-MODE HOLD
# This session holds the functional constraints only, so the shift-mode hold
# misses come from a shift-mode report: sign-off's, which lists five paths a
# clock group, or the flow's list of every miss (ECO_SHIFT_HOLD_PATHS gives
# the paths a group lists). Each endpoint named there with a negative slack
# gets delay cells at its pin. The longest delay cell is used: with the
# shortest, the SRAM's hold time rose with the sharper slew and took most of
# its delay. One cell took about 0.6 ns at the slow corner and 0.25 ns at
# the fast one; a miss gets as many as its slack at its corner needs with
# 0.05 ns to spare, one at least. At the top a reset pin's removal missed by
# 1.02 ns (slow) at its synchronizer, and the hold repair put its delay on the
# pin's shared net instead, which took the pin's functional path 1.008 ns
# past its bound (top-mends-2). A group whose listed paths all miss may hold
# more, so the round stops then.
if {[info exists ::env(ECO_SHIFT_HOLD)]} {
  set listed_paths [expr {[info exists ::env(ECO_SHIFT_HOLD_PATHS)] ? $::env(ECO_SHIFT_HOLD_PATHS) : 5}]
  set file [open $::env(ECO_SHIFT_HOLD)]
  set text [read $file]
  close $file
  set delayed 0
  set group_misses {}
  set last_pin ""
  set endpoint ""
  set corner slow
  foreach line [split $text "\n"] {
    if {[regexp {^Path Group: (\S+)} $line -> group]} continue
    if {[regexp {^Corner: (\S+)} $line -> corner]} continue
    if {[regexp {[v^] (\S+) \(\S+\)$} $line -> name]} {
      set last_pin $name
    } elseif {[regexp {data arrival time$} $line] && $endpoint eq ""} {
      set endpoint $last_pin
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $line -> slack state]} {
      if {$state eq "VIOLATED"} {
        dict incr group_misses $group
        if {[dict get $group_misses $group] >= $listed_paths} {
          error "shift-mode hold: $listed_paths or more misses in group $group, the report may not hold them all"
        }
        set per_cell [dict get {slow 0.6 fast 0.25} $corner]
        set cells [expr {max(1, int(ceil((0.05 - $slack) / $per_cell)))}]
        for {set cell 0} {$cell < $cells} {incr cell} {
          insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $endpoint] \
            -buffer_name ${prefix}_hold_$delayed -net_name ${prefix}_hold_net_$delayed
          incr delayed
        }
        puts "eco: $cells delay cells at $endpoint (shift-mode hold slack $slack ns, $corner)"
        set corner slow
      }
      set endpoint ""
    }
  }
  puts "eco: $delayed delay cells at shift-mode hold endpoints"
}

# CLOCK PORTS
# The partition's clock ports fed their first tree buffers over about 1.3 mm
# of wire (234 fF on core_clk), which the timing view reduces to a 32.5 fF
# pin. At the top, the driver of the four clock pins then saw 1.3 pF in flat
# timing instead of the views' 0.5 pF, and the partitions' flops were clocked
# 0.5 ns later than their views said (top-eco-6). Each port named in
# ECO_CLOCK_PORTS gets a sg13g2_buf_16 at its pin that drives the whole net.
if {[info exists ::env(ECO_CLOCK_PORTS)]} {
  foreach port $::env(ECO_CLOCK_PORTS) {
    set box [[$block findBTerm $port] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $port] \
      -buffer_name ${prefix}_port_$port -net_name ${prefix}_port_net_$port -location [list $x $y]
    puts "eco: sg13g2_buf_16 at the $port port"
  }
}

# OUTPUT DRIVE
# At the top, a partition output drove up to 0.77 pF of wire from a
# sg13g2_buf_2 at a 2.4 ns slew, and the top's first gate behind it took
# 1.26 ns (flat timing on top-eco-6). The buffer that drives each output port
# takes the cell named in ECO_OUTPUT_BUFFER, unless it is that cell already.
if {[info exists ::env(ECO_OUTPUT_BUFFER)]} {
  set strengthened 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] || $master eq $::env(ECO_OUTPUT_BUFFER)} continue
      replace_cell [get_cells [[$iterm getInst] getName]] $::env(ECO_OUTPUT_BUFFER)
      incr strengthened
    }
  }
  puts "eco: $strengthened output port buffers now $::env(ECO_OUTPUT_BUFFER)"
}

# PARTITION INPUT DRIVE
# A partition's input pin carries the partition's own wire to its input
# buffer, up to 0.17 pF, which its timing view leaves out. In flat timing
# the top's sg13g2_buf_1 fanout buffers on the core reset then took 1.0 and
# 2.0 ns at a 2.3 ns slew (top-eco-7). With ECO_PARTITION_INPUT_BUFFER, every
# buffer weaker than that cell on the way to a partition's data input, up
# to four stages back, takes that cell.
if {[info exists ::env(ECO_PARTITION_INPUT_BUFFER)]} {
  set strong $::env(ECO_PARTITION_INPUT_BUFFER)
  regexp {_([0-9]+)$} $strong -> strong_size
  set strengthened {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trk_cluster"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {core_clk ring_clk}} continue
      set net [$iterm getNet]
      for {set level 0} {$level < 4} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] || [$cell isDoNotTouch]} break
        if {$size < $strong_size && ![dict exists $strengthened [$cell getName]]} {
          replace_cell [get_cells [$cell getName]] $strong
          dict set strengthened [$cell getName] $master
        }
        set net [[$cell findITerm A] getNet]
      }
    }
  }
  puts "eco: [dict size $strengthened] buffers into partition inputs now $strong"
}

# CLOCK BALANCE
# The top's tree balanced its own flops against the partitions' clock pins,
# not against the partitions' flops behind their own trees, so in flat timing
# the partitions' flops were clocked 1.5 ns after the top's (top-eco-6).
# ECO_CLOCK_DELAY pairs a clock pin, such as the root of one of the top's
# register trees or an SRAM's clock pin, with a delay in ns. Each pin gets
# sg13g2_buf_8 cells in front of it, one at a time, until its arrival at the
# slow corner has moved by that much. Buffers, like the trees on both sides,
# keep the balance across corners.
if {[info exists ::env(ECO_CLOCK_DELAY)]} {
  set chain 0
  foreach {name target} $::env(ECO_CLOCK_DELAY) {
    set pin [get_pins $name]
    set location [pin_location $pin]
    set added 0
    set moved 0.0
    while {$moved < $target - 0.05 && $added < 24} {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location \
        -buffer_name ${prefix}_balance_${chain}_$added -net_name ${prefix}_balance_net_${chain}_$added
      incr added
      # The chain's own delay, from the input of its first buffer, which
      # stands where the pin's old net ended. insert_buffer appends a number
      # to the name, so the first buffer is found as the pin's new driver.
      if {$added == 1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set first [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      }
      set moved [expr {[get_property $pin arrival_max_rise] - [get_property $first arrival_max_rise]}]
    }
    if {$moved < $target - 0.05} {
      error "clock balance: $name moved by $moved ns with $added buffers, short of $target ns"
    }
    puts [format "eco: %s clock +%d buffers, %.3f ns" $name $added $moved]
    incr chain
  }
}

# Port budgets count from the clock tree's mean arrival, which the buffers
# above moved.
if {[info exists ::env(ECO_CLOCK_PORTS)] || [info exists ::env(ECO_CLOCK_DELAY)]} {
  reread_constraints_after_tree
}

# ANTENNA DIODES
# The partitions' abstract and the SRAMs' LEF carry no antenna values, so
# check_antennas passed nets whose metal inside the macro took the ratio far
# over the limit in the GDS: up to 1279 against 200 on Metal4 from the
# partitions' result outputs into the frame unit (top-mends-3). ECO_DIODES
# names macro masters. Each of their input pins gets a sg13g2_antennanp
# beside it, and each gate that a partition output drives gets one beside
# its pin, since any new route moves such faults to other nets. The
# legalizer below moves them out of the macros' keep-outs.
if {[info exists ::env(ECO_DIODES)]} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isBlock]} continue
    set matched 0
    foreach pattern $::env(ECO_DIODES) {
      if {[string match $pattern $master_name]} { set matched 1 }
    }
    if {!$matched} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend diode_pins $iterm
      } elseif {$master_name eq "trk_cluster" && [$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && [$sink_master isCore] && ![string match sg13g2_antenna* [$sink_master getName]]} {
            lappend diode_pins $sink
          }
        }
      }
    }
  }
  if {[llength $diode_pins] == 0} {
    error "ECO_DIODES: no input pin of a macro matching $::env(ECO_DIODES)"
  }
  set diodes 0
  foreach iterm $diode_pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "ECO_DIODES: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set diode [odb::dbInst_create $block $diode_master ${prefix}_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr diodes
  }
  puts "eco: $diodes antenna diodes beside macro inputs and the gates that partitions drive"
}

# KEPT NETS
# The forwarded clock's divider net is kept, and the window was measured on
# its routed wire. In top-eco-3 legalization moved one of its loads, the net
# was rerouted with 42 fF less, and the window moved by 0.2 ns. Cells on kept
# nets are neither sized nor moved in a round.
set kept_cells {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set kept_cells [$inst getName] [list $inst [$inst isDoNotTouch]]
    }
  }
}
dict for {name kept} $kept_cells {
  [lindex $kept 0] setDoNotTouch 1
  [lindex $kept 0] setPlacementStatus LOCKED
}

# TIMING
# A round under the shift-mode constraints (ECO_HOLD_ONLY) repairs hold alone,
# since shift setup has 50 ns. ECO_NO_REPAIR leaves both to earlier rounds.
if {![info exists ::env(ECO_HOLD_ONLY)] && ![info exists ::env(ECO_NO_REPAIR)]} {
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
}
if {![info exists ::env(ECO_NO_REPAIR)]} {
  repair_timing -hold -hold_margin 0.05
}
report_stage ${stage}_repaired

move_into_core
detailed_placement -max_displacement {500 100}
check_placement -verbose
dict for {name kept} $kept_cells {
  lassign $kept inst was_kept
  $inst setDoNotTouch $was_kept
  $inst setPlacementStatus PLACED
}

# REROUTE
# Wires of every net on a new, moved or resized cell, or on a cell whose pins
# were swapped, are removed, so that the incremental global route and the
# detailed route rebuild them. Swapped pins alone once left a net's old wire
# on the pin that it no longer reaches (_16462_ in the first round on the
# shared-datapath top, which the extraction then wrote without connections).
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net $extra_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt

# ANTENNAS BEFORE THE DETAILED ROUTE
# At the top, the diodes that the repair after detailed routing put on long
# nets in the spine left the router in its guides-tiles pass for over 20
# minutes with 41 to 66 shorts there (5_2_route and the first ECO round of
# the shared-datapath top). With ECO_ANTENNA_MARGIN, the rerouted nets get
# their diodes from the global routes first, with that margin, so that the
# detailed route places them with the rest.
if {[info exists ::env(ECO_ANTENNA_MARGIN)]} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  # The repair checks the rerouted nets on wires that it builds from their
  # global routes, and it left such a wire, of type NONE, on a net that it
  # did not repair; the detailed router refuses one (DRT-0310). Those wires
  # go, and the detailed route routes the nets from their guides.
  # The rerouted nets and those of the new diodes lose any such wire too.
  set known {}
  foreach name [array names before] {
    dict set known $name 1
  }
  set temporary [remove_wires [dict merge $touched [nets_to_reroute $block $known]]]
  puts "eco: wires of $temporary nets left by the antenna check taken out"
}

place_fillers
global_connect
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1
repair_routed_antennas $stage

global_connect
check_supplies $stage
estimate_parasitics -placement
report_stage $stage
write_stage $stage
file copy -force $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/6_1_fill.odb
if {![info exists ::env(ECO_HOLD_ONLY)]} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
