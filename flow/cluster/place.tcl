source [file join [file dirname [info script]] .. common stage.tcl]

open_stage $::env(RESULTS_DIR)/2_3_pdn.odb
check_constraints

set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Placement is not timing-driven, which gained nothing measurable on this
# block with its scan flops, and timing is repaired after it. The target
# density leaves room for the clock tree and repair buffers.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -routability_driven -skip_io
write_stage 3_1_global_place

# REPAIR
# Setup is repaired here as well, because the enable and reset fanout trees
# that repair_design builds cost up to 6 ns before it.
estimate_parasitics -placement

# The scan enable and test mode nets reach every scan flop and clock gate, but
# repair skips nets that case analysis holds constant. They are released for
# repair_design and held at their functional value again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup

remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_buffering

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
check_supplies 3_place

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/3_place_drv.rpt

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set report [open $::env(REPORTS_DIR)/3_place.rpt w]
puts $report [format "setup WNS (slow, 5%% OCV)  %.3f ns" [sta::worst_slack -max -corner slow]]
puts $report [format "setup TNS (slow, 5%% OCV)  %.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold WNS (fast, 5%% OCV)   %.3f ns" [sta::worst_slack -min -corner fast]]
puts $report [format "placed cells              %d" $cells]
puts $report [format "cell area                 %.0f um2" $cell_area]
puts $report [format "SRAM area                 %.0f um2" $macro_area]
puts $report [format "core area                 %.0f um2" $core_area]
puts $report [format "utilization               %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place.rpt]

# LAYOUT PICTURE
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/3_place.png

write_stage 3_place
