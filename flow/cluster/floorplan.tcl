source [file join [file dirname [info script]] .. common stage.tcl]

open_stage $::env(RESULTS_DIR)/1_synth.odb
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# SYNTHESIS BUFFERS
# The outline is sized on logic alone, and repair buffers again from placement.
remove_buffers

# TIE CELLS
# Each constant input gets its own tie cell. Registers without a reset tie
# their reset pin high, so these count in the measured area.
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# The new tie cells sit at their loads' unplaced origin. They are released for
# global placement, so that no cell counts as placed outside the rows.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# MEASURED AREA
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set cells 0
set registers 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr registers
  }
}

# CORE AREA
# Clock tree, repair, hold and ECO buffers added 22% to the cells of the
# routed partition (cluster-rebuild-1), and the tree's balance chains add
# about 0.5% more, so the core is sized for 53% once they are in.
set target_utilization 0.53
set growth 1.23
set final_cell_area [expr {($cell_area + $scan_growth) * $growth}]
set core_area [expr {($final_cell_area + $macro_area) / $target_utilization}]

# PARTITION WIDTH
# The die is 1.4 times as wide as tall, with two partitions, a 40 um channel and
# an 80 um west column across the core, and a 340 um pad ring on each side.
# Its core holds four partitions and the top's own area, which gives
# x^2 - 272 x - 1.4 (top + 4 partition) = 0 for the core width x in um.
set top_area 1.03e6
set site_width 0.48
set row_height 3.78
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set partition_area $core_area
for {set pass 0} {$pass < 4} {incr pass} {
  set constant [expr {1.4 * ($top_area + 4 * $partition_area)}]
  set core_width_top [expr {(272.0 + sqrt(272.0 * 272.0 + 4 * $constant)) / 2}]
  set width [expr {($core_width_top - 120.0) / 2}]
  set core_width [expr {floor(($width - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
  set width [expr {$core_width + 2 * $margin_x}]
  set height [expr {$core_height + 2 * $margin_y}]
  set partition_area [expr {$width * $height}]
}

# OUTLINE
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# TRACKS
# Metal1 to Metal5 tracks follow the cells' 0.48 um sites and 0.42 um pin rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMS
# Both memories lie along the north edge with their pins (on the LEF's bottom
# edge) facing the logic. A partition too narrow for both moves the slot table
# to the east end of the pin edge, mirrored so that its pins face north.
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set halo 20.0
set pin_span 600.0

foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_* $master_name]} {
    set dump_sram $inst
  } elseif {[string match RM_IHPSG13_2P_* $master_name]} {
    set table_sram $inst
  }
}
if {[llength $macros] != 2 || ![info exists dump_sram] || ![info exists table_sram]} {
  error "expected one single-port and one two-port SRAM, found [llength $macros] macros"
}
proc macro_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }
proc on_sites {x} { expr {floor($x / 0.48) * 0.48} }

set side_by_side [expr {[macro_width $table_sram] + [macro_width $dump_sram] + 2 * $halo <= $core_ux - $core_lx}]
if {$side_by_side} {
  set sram_arrangement "side by side on the north edge"
  place_macro -exact -macro_name [$table_sram getName] -orientation R0 \
    -location [list $core_lx [expr {$core_uy - [macro_height $table_sram]}]]
  place_macro -exact -macro_name [$dump_sram getName] -orientation R0 \
    -location [list [on_sites [expr {$core_ux - [macro_width $dump_sram]}]] [expr {$core_uy - [macro_height $dump_sram]}]]
} else {
  set sram_arrangement "dump memory on the north edge, slot table on the pin edge"
  set table_x [on_sites [expr {$core_ux - [macro_width $table_sram]}]]
  if {$table_x - $halo < $pin_span} {
    error "slot table at x = $table_x um overlaps the pin span of $pin_span um"
  }
  place_macro -exact -macro_name [$table_sram getName] -orientation MX -location [list $table_x $core_ly]
  place_macro -exact -macro_name [$dump_sram getName] -orientation R0 \
    -location [list [on_sites [expr {$core_ux - [macro_width $dump_sram]}]] [expr {$core_uy - [macro_height $dump_sram]}]]
}

# ROWS AND KEEP-OUTS
source $::env(PLATFORM_DIR)/tapcell.tcl

foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set keep_out [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $keep_out)}] [expr {max([$core yMin], [$box yMin] - $keep_out)}] \
    [expr {min([$core xMax], [$box xMax] + $keep_out)}] [expr {min([$core yMax], [$box yMax] + $keep_out)}]
}

# MACRO CHECK
# Each SRAM must lie in the core, off the other one and its keep-out, on the
# site grid.
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [ord::microns_to_dbu $site_width] != 0} {
    error "[$inst getName] is off the site grid"
  }
}
set box_a [[lindex $macros 0] getBBox]
set box_b [[lindex $macros 1] getBBox]
set gap [ord::dbu_to_microns [expr {max([$box_a xMin] - [$box_b xMax], [$box_b xMin] - [$box_a xMax],
                                        [$box_a yMin] - [$box_b yMax], [$box_b yMin] - [$box_a yMax])}]]
if {$gap < 2 * $halo} {
  error "SRAMs are $gap um apart, less than two keep-outs"
}

# PINS
# Every pin lies on the south edge within the west 600 um, which faces the
# top's spine. The groups run from the slow interfaces in the west to the
# sample bus and the clocks in the east, nearest the middle of the partition.
set pin_groups [list \
  scan         [get_ports {scan_en test_mode scan_in* scan_out*}] \
  ring         [get_ports {ring_in ring_out}] \
  bias         [get_ports bias_*] \
  result       [get_ports result_*] \
  sample       [get_ports sample_*] \
  clock_reset  [get_ports {core_clk ring_clk core_rst_n ring_rst_n}]]
# Seven Metal4 tracks from pin to pin keep the 105 pins within the west 450 um,
# so that the top's two SRAMs fit in a row beside an east partition's pins.
set pin_pitch 3.36
set group_gap 10.0
set placed_ports 0
set x [expr {$core_lx + $group_gap}]
foreach {group ports} $pin_groups {
  set names {}
  foreach port $ports {
    lappend names [get_name $port]
  }
  foreach name [lsort -dictionary $names] {
    set track_x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal4 -location [list $track_x 0.5] \
      -pin_size {0.20 1.00} -force_to_die_boundary
    set last_pin_x $track_x
    set x [expr {$x + $pin_pitch}]
    incr placed_ports
  }
  set x [expr {$x - $pin_pitch + $group_gap}]
}
if {$placed_ports != [llength [get_ports *]]} {
  error "placed $placed_ports pins of [llength [get_ports *]] ports"
}
if {$last_pin_x > $pin_span} {
  error "pins reach x = $last_pin_x um, beyond the west $pin_span um"
}

# REPORT
set placed_utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
set final_utilization [expr {($final_cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "cells after buffer removal      %d" $cells]
puts $report [format "cell area                       %.0f um2" $cell_area]
puts $report [format "registers to scan flops         %d, +%.0f um2" $registers $scan_growth]
puts $report [format "cell area with tree and repair  %.0f um2 (x %.2f)" $final_cell_area $growth]
puts $report [format "SRAM area                       %.0f um2" $macro_area]
puts $report [format "core area at %.0f%%                %.0f um2" [expr {100 * $target_utilization}] $core_area]
puts $report [format "top's own area (estimate)       %.0f um2" $top_area]
puts $report [format "chip core width                 %.0f um" $core_width_top]
puts $report [format "partition outline               %.2f x %.2f um" $width $height]
puts $report [format "partition core                  %.2f x %.2f um" $core_width $core_height]
puts $report [format "SRAMs                           %s" $sram_arrangement]
puts $report [format "pins                            %d on the south edge, x up to %.1f um" $placed_ports $last_pin_x]
puts $report [format "utilization at placement        %.1f%%" [expr {100 * $placed_utilization}]]
puts $report [format "utilization expected at the end %.1f%%" [expr {100 * $final_utilization}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan.rpt]

write_stage 2_1_floorplan
