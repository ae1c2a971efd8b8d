source [file join [file dirname [info script]] stage.tcl]

open_stage $::env(RESULTS_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]

# SCAN FLOPS
# The swap comes before the power grid, because scan_replace crashes on IHP once
# the grid exists. Chains are stitched after global placement.
scan_replace

# SCAN PINS
# Every scan flop gets its enable now, so that placement and repair see that
# net's load. Until the chains are stitched after global placement, each scan
# input takes its own flop's output, which loads every output as a chain will
# and leaves no scan input unconstrained.
# At the top the enable enters through its pad, and the flops take the pad's
# core-side net.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
  }
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name]} {
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL" && [$output isDoNotTouch]} {
      puts "[$inst getName] drives a kept net and stays a plain flop"
    } else {
      lappend plain_flops [$inst getName]
    }
  }
  if {![string match sg13g2_sdf* $master_name]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  set scan_data [$inst findITerm SCD]
  if {[$scan_data getNet] eq "NULL"} {
    $scan_data connect [[$inst findITerm Q] getNet]
  }
  incr scan_flops
}
if {[llength $plain_flops] > 0} {
  error "[llength $plain_flops] flops have no scan twin, for example [lindex $plain_flops 0]"
}
puts "scan flops: $scan_flops, enable on [$scan_enable getName]"
check_level_constraints

write_stage 2_2_scan
