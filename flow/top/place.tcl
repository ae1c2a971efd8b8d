source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] checks.tcl]

open_stage $::env(RESULTS_DIR)/2_3_pdn.odb
check_top_constraints

set block [ord::get_db_block]

# TIE CELLS
# Ties come in now, so that placement puts each one on a row by its load.
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# MEASUREMENT PORT GROUP
# The ten port registers, the divider and the forwarded clock's buffer stand
# together at the east end of the spine, closest to the measurement pads, in
# the rows under the frame memory, ordered as their pads are. They are fixed
# through placement, so their wires to the pads stay short and alike.
proc pad_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} continue
    foreach pad_pin [$pad getITerms] {
      if {[[$pad_pin getMTerm] getName] ne "c2p"} continue
      foreach load [[$pad_pin getNet] getITerms] {
        if {[$load isOutputSignal]} { return [$load getInst] }
      }
    }
  }
  error "no driver found for the pad of $port"
}
set core [$block getCoreArea]
set east_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] != [$core xMax]} continue
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] &&
        [$area xMax] > [$box xMax] - [ord::microns_to_dbu 20.0]} { set blocked 1 }
  }
  if {!$blocked} { lappend east_rows $row }
}
set east_rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $east_rows]
set meas_ports [list meas_frame {*}[lmap bit {7 6 5 4} { set _ "meas_data\[$bit\]" }] meas_clk \
  {*}[lmap bit {3 2 1 0} { set _ "meas_data\[$bit\]" }]]
set group [lmap port $meas_ports { pad_driver $port }]
foreach name {u_core.u_meas_port.divided_clock* u_core.u_meas_port.divider*} {
  foreach cell [get_cells $name] { lappend group [sta::sta_to_db_inst $cell] }
}
if {[llength $east_rows] < 4} {
  error "only [llength $east_rows] rows reach the east end of the spine"
}
set site [[lindex $east_rows 0] getSpacing]
set column_step [expr {[tcl::mathfunc::max {*}[lmap inst $group { [$inst getMaster] getWidth }]] + 4 * $site}]
set row_index [expr {[llength $east_rows] - 1}]
set x [$core xMax]
foreach inst $group {
  set row [lindex $east_rows $row_index]
  set width [[$inst getMaster] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x - $width - 2 * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr row_index -1
  if {$row_index < 0} {
    set row_index [expr {[llength $east_rows] - 1}]
    set x [expr {$x - $column_step}]
  }
}

# GLOBAL PLACEMENT
# Cells fill the spine and the west column. The partitions cover nine tenths
# of the core, and global placement diverged there at target densities of
# 0.62 and 0.70, so the target is 0.80. With one site of padding on each side
# the estimator's multiplier stood at 60 to 85% under the grid's via stacks
# and detailed routing left shorts there (run top-route-2), so each cell
# now has two.
global_placement -density 0.80 -pad_left 2 -pad_right 2 -timing_driven -routability_driven -skip_io

# ELECTRICAL REPAIR
# Long nets such as the sample bus across the spine get their buffers here.
# Scan enable and test mode are released for it, as in the partition, since
# repair skips nets that case analysis holds constant.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
# Sizing alone left single gates driving 0.16 pF wires with 2 ns slews across
# the spine, so repair buffers first, and the chains of rebuffer cells that
# it strings on some nets are taken out and sized instead.
repair_timing -setup
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_buffering

# KEEP-OUTS
# Repair buffers on the north pads' nets can land outside the core by their
# pads or deep inside a partition's keep-out, further from any row than
# legalization searches (wire4987 on core_rst_n, 8.5 um above the core and
# 722 um from the nearest free row, on the mended RTL's first top). Each such
# cell is first brought into the core, and then out of a hard blockage to the
# nearest of its edges that borders free core.
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend keepouts [$blockage getBBox] }
}
proc in_keepout {keepouts x y} {
  foreach box $keepouts {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return $box }
  }
  return ""
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  set width [expr {[$cell xMax] - [$cell xMin]}]
  set height [expr {[$cell yMax] - [$cell yMin]}]
  set x [expr {min(max([$cell xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$cell yMin], [$core yMin]), [$core yMax] - $height)}]
  set outside [expr {$x != [$cell xMin] || $y != [$cell yMin]}]
  if {$outside} {
    $inst setLocation $x $y
    set cell [$inst getBBox]
  }
  set box [in_keepout $keepouts [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
  if {$box eq ""} {
    incr moved $outside
    continue
  }
  set best {}
  foreach {x y} [list [expr {[$box xMin] - $width}] [$cell yMin] [$box xMax] [$cell yMin] \
                   [$cell xMin] [expr {[$box yMin] - $height}] [$cell xMin] [$box yMax]] {
    if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $height > [$core yMax]} continue
    if {[in_keepout $keepouts [expr {$x + $width / 2}] [expr {$y + $height / 2}]] ne ""} continue
    set distance [expr {abs($x - [$cell xMin]) + abs($y - [$cell yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
  }
  if {$best eq ""} { error "no edge of a keep-out borders free core for [$inst getName]" }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "moved $moved cells into the core or out of hard blockages"

# DETAILED PLACEMENT
# Repair buffers on nets that cross a partition are legalized into the
# nearest channel or the spine, which can be far.
detailed_placement -max_displacement {500 100}
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS
# Tie and repair cells join the supplies. The kept clock buffer is released
# for the connection only, since global_connect skips dont_touch cells.
set kept [get_cells u_core.u_meas_port.u_meas_clk_gate]
unset_dont_touch $kept
global_connect
set_dont_touch $kept
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING
# Clocks are still ideal. The forwarded clock's own path from the divider
# register through its buffer and pad is timed as built, so the measurement
# window is judged against the pad delays of both clock and data.
set_propagated_clock [get_clocks {meas_clk_div meas_clk}]
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set worst_setup [sta::worst_slack -corner slow -max]
set total_setup [sta::total_negative_slack -corner slow -max]
set worst_hold [sta::worst_slack -corner fast -min]
utl::teeStringBegin
puts [format "slow corner setup WNS %.3f ns, TNS %.3f ns" $worst_setup $total_setup]
puts [format "fast corner hold WNS %.3f ns (ideal clocks, before hold repair)" $worst_hold]
report_checks -corner slow -path_delay max -group_path_count 1 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
report_checks -corner slow -path_delay max -to [get_ports {meas_data[*] meas_frame}] -format end
report_checks -corner slow -path_delay min -to [get_ports {meas_data[*] meas_frame}] -format end
report_checks -corner slow -path_delay max -to [get_pins -of_objects [get_cells u_core.u_cluster*] -filter "direction == input"] -format end -group_path_count 5
report_design_area
set text [utl::teeStringEnd]
set file [open $report w]
puts $file $text
close $file

write_stage 3_place
