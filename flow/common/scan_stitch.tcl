namespace eval scan_stitch {
  variable lockup_low sg13g2_dllrq_1
  variable lockup_high sg13g2_dlhrq_1
  variable tie_high sg13g2_tiehi
  variable port_buffer sg13g2_buf_2
}

# CELL CLASSES
proc scan_stitch::is_buffer {master} {
  string match sg13g2_buf_* $master
}

proc scan_stitch::is_inverter {master} {
  string match sg13g2_inv_* $master
}

proc scan_stitch::is_clock_gate {master} {
  regexp {^sg13g2_s?lgcp_} $master
}

proc scan_stitch::is_tie {master} {
  regexp {^sg13g2_tie(hi|lo)$} $master
}

proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_stitch::input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc scan_stitch::signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# CLOCK TRACING
# Returns the clock port, the edge at the pin and the nearest net on the way
# back that carries the clock in its own polarity.
proc scan_stitch::trace_clock {pin} {
  set net [$pin getNet]
  set what "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {$net eq "NULL"} {
    error "clock pin $what is unconnected"
  }
  set nets {}
  set inversions 0
  for {set step 0} {$step < 200} {incr step} {
    lappend nets [list $net $inversions]
    set port [input_port $net]
    if {$port ne "NULL"} {
      foreach entry $nets {
        lassign $entry candidate count
        if {($inversions - $count) % 2 == 0} {
          set true_net $candidate
          break
        }
      }
      set edge [expr {$inversions % 2 ? "fall" : "rise"}]
      return [list [$port getName] $edge $true_net]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      error "clock of $what ends on net [$net getName] without a driver"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_IOPadIn* $master]} {
      set net [[$inst findITerm pad] getNet]
    } else {
      error "clock of $what passes [$inst getName] ($master), which is no buffer, inverter, clock gate or pad"
    }
    if {$net eq "NULL"} {
      error "clock of $what stops at an open input of [$inst getName]"
    }
  }
  error "clock of $what does not reach a port"
}

# LOCATION ORDER
# Flops of one domain are walked in horizontal bands, alternating direction
# from band to band. The band height follows from the flop density and is
# the usual optimum for a strip walk over uniform points.
proc scan_stitch::serpentine {insts} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $insts])))}]
  set bottom [lindex $ys 0]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($y - $bottom) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# NEW CELLS
proc scan_stitch::place_near {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_stitch::new_inst {master_name name anchor} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$anchor ne ""} {
    place_near $inst $anchor
  }
  return $inst
}

proc scan_stitch::new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc scan_stitch::attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_stitch::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# LOCKUP LATCHES
# A latch that holds while the launching clock is high serves a rising
# launch into another rising domain, a falling launch into another falling
# domain (gated by the inverted clock at the launching flop) and a falling
# launch into a rising one (gated by the clock itself, so that the latch is
# open after the launch). A rising launch into a falling capture would give
# the capturing flop the launching flop's new value, so it gets a second
# latch, open while the clock is high, and the pair acts as one stage ahead of
# the half-cycle path.
# A link needs a lockup latch unless both ends share a clock and the launch
# is not on a rising edge ahead of a falling one.
proc scan_stitch::needs_lockup {from to} {
  lassign $from from_clock from_edge
  lassign $to to_clock to_edge
  if {$from_clock eq $to_clock && ($from_edge eq $to_edge || $from_edge eq "fall")} {
    return 0
  }
  return 1
}

proc scan_stitch::lockup {net from to anchor chain {kind ""}} {
  variable lockup_low
  variable lockup_high
  variable tie_high
  upvar 1 latches latches
  lassign $from from_clock from_edge from_true from_pin_net
  lassign $to to_clock to_edge
  if {![needs_lockup $from $to]} {
    return $net
  }
  set stages {}
  if {$from_edge eq "rise" && $to_edge eq "rise"} {
    lappend stages [list $lockup_low GATE_N $from_true]
  } elseif {$from_edge eq "fall" && $to_edge eq "fall"} {
    lappend stages [list $lockup_low GATE_N $from_pin_net]
  } elseif {$from_edge eq "fall"} {
    lappend stages [list $lockup_low GATE_N $from_true]
  } else {
    lappend stages [list $lockup_low GATE_N $from_true] [list $lockup_high GATE $from_true]
  }
  foreach stage $stages {
    lassign $stage master gate clock_net
    set name "scan_lockup_${kind}[llength $latches]"
    set latch [new_inst $master $name $anchor]
    set tie [new_inst $tie_high ${name}_tie $anchor]
    set tie_net [new_net "[$latch getName]_reset_b"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm $gate] connect $clock_net
    [$latch findITerm D] connect $net
    set net [new_net "[$latch getName]_q"]
    [$latch findITerm Q] connect $net
    lappend latches [list $chain [$latch getName] [$anchor getName] $from_clock $from_edge $to_clock $to_edge]
  }
  return $net
}

# PORTS
# The scan input is taken after the input buffer or pad, where there is one.
proc scan_stitch::scan_input_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  # The pad's pad pin is not an input, so the pad is found first.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPadIn* [[$inst getMaster] getName]] && [[$inst findITerm p2c] getNet] ne "NULL"} {
      set net [[$inst findITerm p2c] getNet]
      break
    }
  }
  while {1} {
    set loads [signal_loads $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      set next [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_IOPadIn* $master]} {
      set next [[$inst findITerm p2c] getNet]
    } else {
      return $net
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# Walks back from a scan output through buffers and the output pad to the
# constant that the RTL put there, and drives that point from the chain.
proc scan_stitch::drive_scan_output {name source} {
  variable port_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  set load ""
  while {$net ne $source} {
    set from [driver $net]
    if {$from eq "NULL"} {
      break
    }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[is_tie $master]} {
      $from disconnect
      if {[llength [$inst getITerms]] > 0 && [[lindex [$inst getITerms] 0] getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
      }
      break
    }
    if {[is_buffer $master]} {
      set load [$inst findITerm A]
    } elseif {[string match sg13g2_IOPadOut* $master]} {
      set load [$inst findITerm c2p]
    } else {
      error "scan output $name is driven by [$inst getName] ($master), not by a constant"
    }
    set net [$load getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$net eq $source} {
    return
  }

  # Cell input on the path: move it onto the chain
  if {$load ne ""} {
    set old [$load getNet]
    attach $load $source
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    return
  }

  # Port on the constant itself: a new buffer at the pin
  set buffer [new_inst $port_buffer "scan_output_buffer_[regsub -all {\D} $name {}]" ""]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setOrient R0
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect [$bterm getNet]
  [$buffer findITerm A] connect $source
}

# SCAN OUTPUT GATE
# The interface holds scan_out low in functional mode, so each chain's end
# passes an AND gate with the scan enable before it reaches the port.
proc scan_stitch::gate_with_enable {net chain} {
  set enable NULL
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set enable [$pin getNet]
      break
    }
  }
  if {$enable eq "NULL"} {
    error "no scan enable net found for the gate of chain $chain"
  }
  set source [driver $net]
  set anchor [$source getInst]
  if {[[$anchor getMaster] isBlock]} {
    # A partition's scan output: the gate stands at its pin.
    set gate [new_inst sg13g2_and2_1 "scan_output_gate_$chain" ""]
    set box [$source getBBox]
    $gate setOrient R0
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
  } else {
    set gate [new_inst sg13g2_and2_1 "scan_output_gate_$chain" $anchor]
  }
  set gated [new_net "scan_output_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  [$gate findITerm X] connect $gated
  return $gated
}

# CHAIN FILE
proc scan_stitch::read_chain_file {path} {
  if {![file readable $path]} {
    error "chain file $path not found"
  }
  set stream [open $path]
  set chains [dict create]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      chain {
        lassign $fields - index input output length
        dict set chains $index input $input
        dict set chains $index output $output
        dict set chains $index length $length
      }
      cell {
        lassign $fields - index position name clock edge
        if {$position == 0} {
          dict set chains $index first [list $clock $edge]
        }
      }
    }
  }
  close $stream
  if {[dict size $chains] == 0} {
    error "chain file $path lists no chain"
  }
  return $chains
}

proc scan_stitch::write_chain_file {path chains latches} {
  set stream [open $path w]
  puts $stream "design [[ord::get_db_block] getName]"
  foreach {index chain} $chains {
    puts $stream "chain $index [dict get $chain input] [dict get $chain output] [dict get $chain length]"
    set position 0
    foreach cell [dict get $chain cells] {
      lassign $cell name clock edge
      puts $stream "cell $index $position $name $clock $edge"
      incr position
    }
    if {[dict exists $chain partition]} {
      puts $stream "partition $index [join [dict get $chain partition]]"
    }
  }
  foreach latch $latches {
    puts $stream "latch [join $latch]"
  }
  close $stream
}

# STITCHING
# stitch_scan_chains -chains N -chain_file PATH
#   [-partition_master NAME -partition_chain_file PATH]
# With a partition master, chain k runs through the top's own share of flops
# into partition k / M (instances in name order) at its scan_in[k % M], where
# M is the partition's chain count, and leaves by its scan_out[k % M].
proc stitch_scan_chains {args} {
  set options [dict create -partition_master "" -partition_chain_file ""]
  foreach {key value} $args {
    if {$key ni {-chains -chain_file -partition_master -partition_chain_file}} {
      error "stitch_scan_chains: unknown option $key"
    }
    dict set options $key $value
  }
  foreach key {-chains -chain_file} {
    if {![dict exists $options $key]} {
      error "stitch_scan_chains: $key is required"
    }
  }
  set chain_count [dict get $options -chains]
  set block [ord::get_db_block]
  set start [clock seconds]

  # SCAN FLOPS
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    # The register that makes the forwarded measurement clock drives a kept
    # net and stays a plain flop, as the scan stage left it.
    if {[$master findMTerm SCD] eq "NULL" && [[$inst findITerm Q] getNet] ne "NULL" &&
        [[[$inst findITerm Q] getNet] isDoNotTouch]} {
      puts "scan: [$inst getName] drives a kept net and is on no chain"
      continue
    }
    foreach pin {SCD SCE CLK Q} {
      if {[$master findMTerm $pin] eq "NULL"} {
        error "flop [$inst getName] ([$master getName]) has no $pin pin"
      }
    }
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      error "flop [$inst getName] has no scan enable"
    }
    lappend flops $inst
  }

  # CLOCK DOMAINS
  set domains [dict create]
  set domain_of [dict create]
  foreach inst $flops {
    set pin [$inst findITerm CLK]
    lassign [scan_stitch::trace_clock $pin] clock edge true_net
    set key "$clock $edge"
    dict lappend domains $key $inst
    dict set domain_of [$inst getName] [list $clock $edge $true_net [$pin getNet]]
  }

  # DOMAIN ORDER
  # Falling-edge domains come first, then rising ones, each group from the
  # smallest domain up.
  set order {}
  foreach edge {fall rise} {
    set sizes {}
    dict for {key members} $domains {
      if {[lindex $key 1] eq $edge} {
        lappend sizes [list $key [llength $members]]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $sizes]] {
      lappend order [lindex $entry 0]
    }
  }
  set walk {}
  foreach key $order {
    lappend walk {*}[scan_stitch::serpentine [dict get $domains $key]]
    puts [format "scan domain %-16s %6d flops" $key [llength [dict get $domains $key]]]
  }

  # PARTITIONS
  set partitions {}
  set partition_chains {}
  if {[dict get $options -partition_master] ne ""} {
    set partition_chains [scan_stitch::read_chain_file [dict get $options -partition_chain_file]]
    set per_partition [dict size $partition_chains]
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq [dict get $options -partition_master]} {
        lappend names [$inst getName]
      }
    }
    foreach name [lsort -dictionary $names] {
      lappend partitions [$block findInst $name]
    }
    if {[llength $partitions] * $per_partition != $chain_count} {
      error "[llength $partitions] partitions of $per_partition chains do not make $chain_count chains"
    }
  }

  # CHAIN SHARES
  set total [llength $walk]
  set shares {}
  set first 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set size [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
    lappend shares [lrange $walk $first [expr {$first + $size - 1}]]
    incr first $size
  }

  # SYNCHRONIZERS
  # A synchronizer's first stage must feed its second stage and nothing else
  # in the functional mode. A scan link into a flop passes that flop's scan
  # mux, which the mode's case analysis holds; a lockup latch, the gate in
  # front of scan_out or a partition's scan input does not. So a first stage
  # may stand neither last in a share nor ahead of a lockup latch: it is
  # swapped with the nearest earlier flop of its own clock and edge that is
  # no first stage.
  for {set k 0} {$k < $chain_count} {incr k} {
    set share [lindex $shares $k]
    set last [expr {[llength $share] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
      set flop [lindex $share $i]
      if {![string match *stage1* [$flop getName]]} {
        continue
      }
      set domain [lrange [dict get $domain_of [$flop getName]] 0 1]
      if {$i < $last && ![scan_stitch::needs_lockup $domain \
            [dict get $domain_of [[lindex $share [expr {$i + 1}]] getName]]]} {
        continue
      }
      set swapped 0
      for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
        set candidate [lindex $share $j]
        if {[lrange [dict get $domain_of [$candidate getName]] 0 1] ne $domain} {
          break
        }
        if {![string match *stage1* [$candidate getName]]} {
          lset share $j $flop
          lset share $i $candidate
          set swapped 1
          break
        }
      }
      if {!$swapped} {
        error "chain $k: [$flop getName] ends its domain's run and no earlier flop of the run can take its place"
      }
    }
    lset shares $k $share
  }

  # STITCH
  set latches {}
  set chains [dict create]
  for {set k 0} {$k < $chain_count} {incr k} {
    set share [lindex $shares $k]
    set input "scan_in\[$k\]"
    set output "scan_out\[$k\]"
    set net [scan_stitch::scan_input_net $input]
    set previous ""
    set cells {}
    foreach inst $share {
      set domain [dict get $domain_of [$inst getName]]
      if {$previous ne ""} {
        set net [scan_stitch::lockup $net [dict get $domain_of [$previous getName]] $domain $previous $k]
      }
      scan_stitch::attach [$inst findITerm SCD] $net
      set net [scan_stitch::output_net $inst Q]
      lappend cells [list [$inst getName] {*}[lrange $domain 0 1]]
      set previous $inst
    }
    set length [llength $share]

    if {[llength $partitions] > 0} {
      set partition [lindex $partitions [expr {$k / $per_partition}]]
      set inner [dict get $partition_chains [expr {$k % $per_partition}]]
      lassign [dict get $inner first] inner_clock inner_edge
      set clock_pin [$partition findITerm $inner_clock]
      if {$clock_pin eq "NULL"} {
        error "partition [$partition getName] has no clock pin $inner_clock"
      }
      lassign [scan_stitch::trace_clock $clock_pin] clock edge
      if {$edge eq "fall"} {
        set inner_edge [expr {$inner_edge eq "rise" ? "fall" : "rise"}]
      }
      if {$previous ne ""} {
        set net [scan_stitch::lockup $net [dict get $domain_of [$previous getName]] [list $clock $inner_edge] $previous $k partition_]
      }
      set pin [$partition findITerm [dict get $inner input]]
      if {$pin eq "NULL"} {
        error "partition [$partition getName] has no pin [dict get $inner input]"
      }
      scan_stitch::attach $pin $net
      set net [scan_stitch::output_net $partition [dict get $inner output]]
      dict set chains $k partition [list [$partition getName] [dict get $inner input] [dict get $inner output] [dict get $inner length]]
      incr length [dict get $inner length]
    }
    if {$length == 0} {
      error "chain $k has no flop"
    }
    # A chain that ends in a partition leaves through the partition's own gate.
    set last_driver [scan_stitch::driver $net]
    if {$last_driver ne "NULL" && [[[$last_driver getInst] getMaster] isBlock]} {
      scan_stitch::drive_scan_output $output $net
    } else {
      scan_stitch::drive_scan_output $output [scan_stitch::gate_with_enable $net $k]
    }
    dict set chains $k input $input
    dict set chains $k output $output
    dict set chains $k length $length
    dict set chains $k cells $cells
  }

  # CHECK
  # Every flop's scan input must now come from its predecessor in exactly one
  # chain, through lockup latches at most.
  set seen [dict create]
  dict for {k chain} $chains {
    set net [scan_stitch::scan_input_net [dict get $chain input]]
    foreach cell [dict get $chain cells] {
      set name [lindex $cell 0]
      if {[dict exists $seen $name]} {
        error "flop $name is on two chains"
      }
      dict set seen $name $k
      set inst [$block findInst $name]
      set scan_net [[$inst findITerm SCD] getNet]
      while {$scan_net ne $net} {
        set from [scan_stitch::driver $scan_net]
        if {$from eq "NULL" || ![string match scan_lockup_* [[$from getInst] getName]]} {
          error "scan input of $name does not come from its predecessor in chain $k"
        }
        set scan_net [[[$from getInst] findITerm D] getNet]
      }
      set net [[$inst findITerm Q] getNet]
    }
  }
  foreach inst $flops {
    if {![dict exists $seen [$inst getName]]} {
      error "flop [$inst getName] is on no chain"
    }
  }

  scan_stitch::write_chain_file [dict get $options -chain_file] $chains $latches
  dict for {k chain} $chains {
    set wire 0
    set previous ""
    foreach cell [dict get $chain cells] {
      set inst [$block findInst [lindex $cell 0]]
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
    }
    puts [format "scan chain %d: %d stages, %d flops at this level, %.1f mm between them" $k \
      [dict get $chain length] [llength [dict get $chain cells]] [expr {[ord::dbu_to_microns $wire] / 1000.0}]]
  }
  puts "scan lockup latches: [llength $latches]"
  puts "scan stitching took [expr {[clock seconds] - $start}] s"
  return $chains
}
