source [file join [file dirname [info script]] stage.tcl]

# SHIFT MODE HOLD
# This session reads the shift-mode constraints, in which scan enable and test
# mode select the chains, so that hold on every chain link is repaired. Setup
# in shift mode has 50 ns and needs no repair.
open_stage $::env(RESULTS_DIR)/4_1_cts.odb
reread_constraints_after_tree
estimate_parasitics -placement
report_stage 4_2_shift_before_repair

repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {500 100}
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_shift
write_stage 4_cts
