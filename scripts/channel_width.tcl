source [file join [file dirname [info script]] open_database.tcl]

# A gap between two partitions is a plain channel unless the top places its
# own logic there. The spine holds SRAMs and cells at over 30%, a channel at
# most a few clock and repair buffers, so 10% of the gap separates the two.
set limit 40.0
set logic_share 10.0

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trk_cluster"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] < 2} {
  error "found [llength $partitions] trk_cluster instances in $::env(ODB)"
}

# Area of the top's cells and SRAMs inside a box, in um2.
proc used_area {lx ly ux uy} {
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "trk_cluster" || !([$master isCore] || [$master isBlock])} continue
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set box [$inst getBBox]
    set dx [expr {min($ux, [$box xMax]) - max($lx, [$box xMin])}]
    set dy [expr {min($uy, [$box yMax]) - max($ly, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + [um $dx] * [um $dy]}]
    }
  }
  return $used
}

# GAPS
# Two partitions are neighbours along an axis when their outlines overlap in
# the other axis and no third partition lies between them.
set gaps {}
foreach first $partitions {
  foreach second $partitions {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    foreach axis {x y} {
      if {$axis eq "x"} {
        set gap_lo [$a xMax]; set gap_hi [$b xMin]
        set span_lo [expr {max([$a yMin], [$b yMin])}]; set span_hi [expr {min([$a yMax], [$b yMax])}]
        set box [list $gap_lo $span_lo $gap_hi $span_hi]
      } else {
        set gap_lo [$a yMax]; set gap_hi [$b yMin]
        set span_lo [expr {max([$a xMin], [$b xMin])}]; set span_hi [expr {min([$a xMax], [$b xMax])}]
        set box [list $span_lo $gap_lo $span_hi $gap_hi]
      }
      if {$gap_hi < $gap_lo || $span_hi <= $span_lo} continue
      set blocked 0
      foreach third $partitions {
        if {$third eq $first || $third eq $second} continue
        set c [$third getBBox]
        lassign $box lx ly ux uy
        if {[$c xMin] < $ux && [$c xMax] > $lx && [$c yMin] < $uy && [$c yMax] > $ly} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend gaps [list [$first getName] [$second getName] $axis [um [expr {$gap_hi - $gap_lo}]] $box]
      }
    }
  }
}
if {[llength $gaps] == 0} {
  error "no two partitions face each other"
}

set report [open $::env(REPORT) w]
puts $report "channels between partitions of [$block getName], $::env(ODB)"
puts $report [format "%-20s %-20s %-4s %10s %10s %-8s %s" from to axis "width (um)" "logic" kind result]
set failures 0
set channels 0
foreach gap $gaps {
  lassign $gap from to axis width box
  set area [expr {[um [expr {[lindex $box 2] - [lindex $box 0]}]] * [um [expr {[lindex $box 3] - [lindex $box 1]}]]}]
  set share [expr {$area > 0 ? 100.0 * [used_area {*}$box] / $area : 0.0}]
  if {$share >= $logic_share} {
    set kind logic
    set result "-"
  } else {
    set kind channel
    incr channels
    set result [expr {$width <= $limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
  }
  puts $report [format "%-20s %-20s %-4s %10.2f %9.1f%% %-8s %s" $from $to $axis $width $share $kind $result]
}
if {$channels == 0} {
  puts $report "no plain channel was found"
  incr failures
}
puts $report [format "limit %.0f um; a gap whose cells and SRAMs cover %.0f%% or more is logic, not a channel" $limit $logic_share]
puts $report [expr {$failures ? "CHANNEL WIDTH FAIL" : "CHANNEL WIDTH PASS"}]
close $report
puts [exec cat $::env(REPORT)]
exit [expr {$failures ? 1 : 0}]
