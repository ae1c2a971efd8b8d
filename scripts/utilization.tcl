source [file join [file dirname [info script]] open_database.tcl]

# TARGET
# 53% is the requirement. Placement legalization and the final repair move the
# figure a little, so a final database within 2 points of it passes.
set target 53.0
set band 2.0

# AREAS
# Standard cells and SRAMs over the core, less the outlines of hardened
# partitions, as the floorplan derives it. Fill and decap cells do not count.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set cells 0
set srams 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  if {$name eq "trk_cluster"} {
    set partition_area [expr {$partition_area + $area}]
    incr partitions
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr srams
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $srams == 0} {
  error "found $cells cells and $srams SRAMs in $::env(ODB)"
}
set free_area [expr {$core_area - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $free_area}]

set result [expr {abs($utilization - $target) <= $band ? "pass" : "FAIL"}]
set report [open $::env(REPORT) w]
puts $report "utilization of [$block getName], $::env(ODB)"
puts $report [format "cells                %d, %.0f um2" $cells $cell_area]
puts $report [format "SRAMs                %d, %.0f um2" $srams $sram_area]
puts $report [format "partitions           %d, %.0f um2 left out of the core" $partitions $partition_area]
puts $report [format "core                 %.0f um2, %.0f um2 free" $core_area $free_area]
puts $report [format "%s utilization %.1f%% (target %.0f%%, within %.0f points)  %s" [$block getName] $utilization $target $band $result]
puts $report [expr {$result eq "pass" ? "UTILIZATION PASS" : "UTILIZATION FAIL"}]
close $report
puts [exec cat $::env(REPORT)]
exit [expr {$result eq "pass" ? 0 : 1}]
