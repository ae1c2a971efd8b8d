source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

open_stage $::env(RESULTS_DIR)/3_4_stitch.odb
check_level_constraints

# CLOCK GATES
clone_clock_gates sg13g2_slgcp_1 32
detailed_placement -max_displacement {500 100}

# CLOCK TREES
# The kit's Liberty limits every net to a fanout of 8, the clock nets too, so
# leaf clusters hold 8 sinks at most. Buffers on the trunk stand at most 100 um
# apart, which keeps the trunk's slew inside the limit across the 2.2 mm block.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none
split_clock_fanout sg13g2_buf_16 8
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {500 100}

# BALANCE
# A sg13g2_buf_4 adds about 0.12 ns at the slow corner in these chains. The
# partitions' own latency comes from the file their views are written with.
set block_latency {}
if {[info exists ::env(CTS_BLOCK_LATENCY_FILE)]} {
  set latency_file [open $::env(CTS_BLOCK_LATENCY_FILE)]
  set block_latency [string trim [read $latency_file]]
  close $latency_file
}
if {[info exists ::env(CTS_BALANCE_CLOCKS)]} {
  foreach clock $::env(CTS_BALANCE_CLOCKS) {
    for {set pass 0} {$pass < 2} {incr pass} {
      balance_clock_tree $clock 0.12 sg13g2_buf_4 $block_latency
      detailed_placement -max_displacement {500 100}
    }
  }
}

# A level's own steps on the built tree, ahead of timing repair.
if {[info exists ::env(CTS_FINISH_TCL)]} {
  reread_constraints_after_tree
  estimate_parasitics -placement
  source $::env(CTS_FINISH_TCL)
}

# TIMING REPAIR
reread_constraints_after_tree
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_1_cts_latency.rpt
report_stage 4_1_cts_before_repair

# Scan enable and test mode are released for repair_design, as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_buffering
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {500 100}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
write_stage 4_1_cts
