source [file join [file dirname [info script]] stage.tcl]

# SHIFT-MODE HOLD MISSES
# Sign-off's shift report lists five paths a clock group. This session reads
# the shift constraints and sign-off's parasitics of a round's source, and
# lists every endpoint that misses hold at either corner, one path each, in
# the format that the round reads.
open_stage $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
reread_constraints_after_tree
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
}
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format full_clock_expanded > $::env(SHIFT_HOLD_REPORT)
