source [file join [file dirname [info script]] stage.tcl]

# TIMING ECO ON THE ROUTED DATABASE
# Sign-off's extraction found misses that the routed stage's estimates did
# not show, chiefly at the SRAMs' data inputs. This round reads sign-off's
# parasitics for each corner, repairs slew, capacitance, setup and hold by
# sizing and buffering, and reroutes only the nets whose pins changed.
open_stage $::env(RESULTS_DIR)/5_2_route.odb
reread_constraints_after_tree
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
}
report_stage 5_3_eco_before

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_buffering
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {500 100}
check_placement -verbose

# REROUTE
# Wires of every net on a new, moved or resized cell are removed, so that the
# incremental global route and the detailed route rebuild them.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] &&
      $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
repair_routed_antennas 5_3

global_connect
check_supplies 5_3_eco
estimate_parasitics -placement
report_stage 5_3_eco
write_stage 5_3_eco
file copy -force $::env(RESULTS_DIR)/5_3_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
