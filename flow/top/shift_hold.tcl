source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] pad_inputs.tcl]

# SHIFT MODE HOLD
# As in the partition, this session reads the shift-mode constraints and
# repairs hold on every chain link. The reset pins' removal counts only in
# this mode, so their delay cells go in here (pad_inputs.tcl tells why).
open_stage $::env(RESULTS_DIR)/4_1_cts.odb
reread_constraints_after_tree
estimate_parasitics -placement
report_stage 4_2_shift_before_repair

delay_pad_inputs [get_ports {core_rst_n l1_rst_n l2_rst_n ring_rst_n scan_in[*]}]
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement

repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {500 100}
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_shift
write_stage 4_cts
