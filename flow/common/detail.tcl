source [file join [file dirname [info script]] stage.tcl]

# DETAILED ROUTE AND ANTENNAS
# DETAIL_STEP=route stops after the detailed route and saves 5_2_droute.odb;
# DETAIL_STEP=antennas starts from that database and repairs antennas, so
# that a repair can be studied or retried without routing again. Unset, the
# script does both in one session.
set step [expr {[info exists ::env(DETAIL_STEP)] ? $::env(DETAIL_STEP) : "both"}]
if {$step ni {route antennas both}} {
  error "DETAIL_STEP: $step is not route, antennas or both"
}

if {$step in {route both}} {
  open_stage $::env(RESULTS_DIR)/5_1_grt.odb
  reread_constraints_after_tree

  # FILL
  # Fill cells alone: the kit's decap cells break rule M1.b here.
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  check_placement -verbose
  global_connect

  # DETAILED ROUTE
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -save_guide_updates \
    -drc_report_iter_step 5 -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  if {$step eq "route"} {
    write_db $::env(RESULTS_DIR)/5_2_droute.odb
  }
} else {
  open_stage $::env(RESULTS_DIR)/5_2_droute.odb
  reread_constraints_after_tree
}

# ANTENNAS
if {$step ne "route"} {
  repair_routed_antennas 5_2

  global_connect
  check_supplies 5_2_route
  estimate_parasitics -placement
  report_stage 5_2_route
  write_stage 5_2_route
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
