# CLOCK GATE CLONES
# A clock gate that drives hundreds of registers sits near the root of the
# tree, about 1.7 ns ahead of its registers, and its enable loses that time in
# the gating check. Each gate is therefore split by location into copies that
# drive at most max_sinks registers each, placed among their registers, so
# that the tree reaches the copies late and each copy's own subtree is short.
# The copies share the gate's enable, test enable and clock nets.

proc split_by_location {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
    [split_by_location [lrange $sorted $half end] $max_sinks]
}

proc clone_clock_gates {master_name max_sinks} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend gates $inst }
  }
  set clones 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {$iterm eq $output} continue
      set location [[$iterm getInst] getLocation]
      lappend sinks [list $iterm [lindex $location 0] [lindex $location 1]]
    }
    set groups [split_by_location $sinks $max_sinks]
    if {[llength $groups] == 1} continue
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {GATE SCE CLK} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      [$clone findITerm GCLK] connect $net
      set x_sum 0
      set y_sum 0
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
        incr x_sum [lindex $sink 1]
        incr y_sum [lindex $sink 2]
      }
      $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    # The original gate moves among the registers it keeps.
    set x_sum 0
    set y_sum 0
    foreach sink [lindex $groups 0] {
      incr x_sum [lindex $sink 1]
      incr y_sum [lindex $sink 2]
    }
    set kept [llength [lindex $groups 0]]
    $gate setLocation [expr {$x_sum / $kept}] [expr {$y_sum / $kept}]
  }
  puts "clock gates: [llength $gates], clones added: $clones, at most $max_sinks registers each"
  return $clones
}

# CLOCK FANOUT
# The tree builder can leave a root that drives more buffers than the kit's
# fanout limit of 8 (the lane clocks' roots drove 16). Such a net's loads are
# split by location into groups of 8, each behind a new buffer of the tree's
# own type, so every sink below it gains the same one stage.
proc split_clock_fanout {buffer_master max_fanout} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set location [[$iterm getInst] getLocation]
      lappend sinks [list $iterm [lindex $location 0] [lindex $location 1]]
    }
    if {$driver eq "" || [llength $sinks] <= $max_fanout} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set master [[ord::get_db] findMaster $buffer_master]
    foreach group [split_by_location $sinks $max_fanout] {
      set xs [lmap sink $group { lindex $sink 1 }]
      set ys [lmap sink $group { lindex $sink 2 }]
      set buffer [odb::dbInst_create $block $master clock_fanout_$split]
      set branch [odb::dbNet_create $block clock_fanout_net_$split]
      $branch setSigType CLOCK
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  puts "clock fanout: $split buffers inserted"
}

# CLOCK TREE BALANCE
# The tree builder balances each gated branch on its own, so the registers
# behind clock gates arrived up to 0.59 ns after the rest (slow corner,
# placement estimate). Each branch that arrives early as a whole gets a chain
# of delay buffers at its root, computed from the top of the tree down, so
# that one chain serves as many registers as possible.
proc clock_tree_node {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [list A X 0]
  }
  if {[string match sg13g2_inv_* $master]} {
    return [list A Y 1]
  }
  if {[string match sg13g2_slgcp_* $master]} {
    return [list CLK GCLK 0]
  }
  if {$master eq "sg13g2_IOPadIn"} {
    return [list pad p2c 0]
  }
  return {}
}

# Latest arrival below each load pin, from the clock edge that launched it:
# the falling one for registers behind an inverter and for latches that
# open on a falling gate, the rising one for latches behind an inverter.
proc branch_latest {net inverted half_period} {
  global sink_arrival sink_falling branch_arrival
  set latest -1e30
  foreach iterm [$net getITerms] {
    set value -1e30
    set node [clock_tree_node [$iterm getInst]]
    if {[llength $node] > 0} {
      lassign $node input output inverts
      if {[[$iterm getMTerm] getName] ne $input} continue
      set child [[[$iterm getInst] findITerm $output] getNet]
      if {$child ne "NULL"} {
        set value [branch_latest $child [expr {$inverted ^ $inverts}] $half_period]
      }
    } elseif {[$iterm isOutputSignal]} {
      continue
    } elseif {[info exists sink_arrival($iterm)]} {
      set value [expr {$sink_arrival($iterm) - ([info exists sink_falling($iterm)] ^ $inverted) * $half_period}]
    }
    set branch_arrival($iterm) $value
    set latest [expr {max($latest, $value)}]
  }
  return $latest
}

proc delay_branches {net target step buffer} {
  global branch_arrival
  set inserted 0
  foreach iterm [$net getITerms] {
    if {![info exists branch_arrival($iterm)] || $branch_arrival($iterm) < -1e29} continue
    set count [expr {int(($target - $branch_arrival($iterm)) / $step)}]
    if {[[[$iterm getInst] getMaster] isPad]} {
      set count 0
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name clock_balance -net_name clock_balance_net \
        -location [pin_location $pin]
      [$iterm getNet] setSigType CLOCK
      incr inserted
    }
    set node [clock_tree_node [$iterm getInst]]
    if {[llength $node] > 0 && [[$iterm getMTerm] getName] eq [lindex $node 0]} {
      set child [[[$iterm getInst] findITerm [lindex $node 1]] getNet]
      incr inserted [delay_branches $child [expr {$target - $count * $step}] $step $buffer]
    }
  }
  return $inserted
}

# One pass at the slow corner; a second pass takes up what the first
# misjudged, since each chain also changes the load of the stage above it.
# A hardened block's clock pin counts with its own tree's latency, given by
# master in internal_latency.
proc balance_clock_tree {clock step buffer {internal_latency {}}} {
  global sink_arrival sink_falling branch_arrival
  array unset sink_arrival
  array unset sink_falling
  array unset branch_arrival
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set transition rise
    if {[get_property $pin lib_pin_name] eq "GATE_N"} {
      set transition fall
      set sink_falling($iterm) 1
    }
    set arrival [get_property $pin arrival_max_$transition]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $internal_latency $master]} {
      set arrival [expr {$arrival + [dict get $internal_latency $master]}]
    }
    set sink_arrival($iterm) $arrival
  }
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  set latest [branch_latest $root 0 $half_period]
  set inserted [delay_branches $root $latest $step $buffer]
  puts [format "clock balance: %s latest register at %.3f ns, %d %s inserted" $clock $latest $inserted $buffer]
}
