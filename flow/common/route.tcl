source [file join [file dirname [info script]] stage.tcl]

open_stage $::env(RESULTS_DIR)/4_cts.odb
reread_constraints_after_tree

# ROUTING RESOURCES
# The level's configuration gives the signal layers and how much of each layer
# global routing leaves free (ROUTING_ADJUSTMENTS, a layer and a fraction each).
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension $::env(MACRO_EXTENSION)

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) {*}$::env(CONGESTION_POLICY) \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_buffering
repair_timing -hold -hold_margin 0.05
move_into_core
detailed_placement -max_displacement {500 100}
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_after_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

global_connect
check_supplies 5_1_grt
estimate_parasitics -global_routing
report_stage 5_1_grt
write_stage 5_1_grt
