source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

open_stage $::env(RESULTS_DIR)/3_place.odb

# SCAN CHAINS
# Chains are stitched by location once the flops have their places. At the
# top, chains 2p and 2p+1 pass through partition p.
set chain_file $::env(RESULTS_DIR)/3_4_scan_chains.txt
if {$::env(DESIGN_NAME) eq "trk_cluster"} {
  stitch_scan_chains -chains 2 -chain_file $chain_file
} else {
  stitch_scan_chains -chains 8 -chain_file $chain_file \
    -partition_master trk_cluster -partition_chain_file $::env(CLUSTER_CHAIN_FILE)
}
detailed_placement -max_displacement {500 100}
check_placement -verbose
check_level_constraints

write_stage 3_4_stitch
