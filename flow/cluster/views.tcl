# VIEWS FOR THE TOP
# One corner a session: with several corners loaded, the fast view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_suffix.lib
}
read_db $::env(VIEW_SOURCE)
read_sdc $::env(SDC_FILE)

# The SDC gives the clock ports a driving cell; the view must not count it into every arc.
set_drive 0 [get_ports {core_clk ring_clk}]

# The view keeps the scan arcs, which the functional mode's case analysis
# would remove, so that the top times its chains through the partition in
# shift mode. The top's own case analysis holds scan_en and test_mode.
proc release_test_inputs {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
release_test_inputs
source $::env(PLATFORM_DIR)/setRC.tcl

# From a database with its clock tree, the view carries the tree's latency
# and the port budgets count from its mean arrival. A routed database is
# extracted; earlier ones get placement estimates.
set block [ord::get_db_block]
set has_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$has_tree} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_drive 0 [get_ports {core_clk ring_clk}]
  release_test_inputs
  set_propagated_clock [all_clocks]
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
puts "view $corner: clock tree [expr {$has_tree ? "propagated" : "ideal"}], parasitics [expr {$routed ? "extracted" : "estimated"}]"

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name trk_cluster_$corner $::env(VIEW_DIR)/trk_cluster_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/trk_cluster.lef
}

# CLOCK LATENCY
# The Liberty view has no insertion delay for the top's tree builder, so the
# mean core_clk arrival at the registers is written beside it, for the top's
# tree to meet the partition's registers where its own are. Without a tree
# the clock is ideal and the latency zero.
if {$corner eq "slow"} {
  set mean 0.0
  if {$has_tree} {
    set arrivals {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set latency [open $::env(VIEW_DIR)/trk_cluster_latency.txt w]
  puts $latency [format "trk_cluster %.3f" $mean]
  close $latency
}
