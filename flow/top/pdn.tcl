source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] checks.tcl]

open_stage $::env(RESULTS_DIR)/2_2_scan.odb
check_top_constraints

set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# Cells, partitions and SRAMs join VDD and VSS. The pads' own rules came with
# the pad ring.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# global_connect skips cells marked dont_touch, so the kept clock buffer is
# released for the connection only.
set kept [get_cells u_core.u_meas_port.u_meas_clk_gate]
unset_dont_touch $kept
global_connect
set_dont_touch $kept

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The core ring on TopMetal1 and TopMetal2 takes the supply pads' current.
# TopMetal2 carries it across the chip in wide horizontal straps, and crosses
# the partitions' TopMetal1 grid. Cell rows are horizontal like TopMetal2, so
# vertical TopMetal1 straps over the spine and the west column join every
# Metal1 rail to the grid. The partitions keep TopMetal1 for their own grid,
# which stops the top's TopMetal1 straps at their outlines.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {5.0 5.0} -spacings {2.0 2.0} \
  -core_offsets {4.5 4.5} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 23.0 -pitch 50.4 -offset 10.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 15.0 -pitch 50.0 -offset 10.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 stripes cross them and
# reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION GRID
# Each partition's supply pins are its TopMetal1 straps, which the top's
# TopMetal2 straps cross.
define_pdn_grid -name partition -macro -cells trk_cluster -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# SUPPLY CHECK
# Every supply pin must sit on its net, and each net must hold together from
# the pads to the last rail.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are unconnected: [lrange $unconnected 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The top's TopMetal1 straps stop at the partitions' outlines, where the
# partitions' own TopMetal1 grid lies. pdngen cuts them at the obstruction that
# the partition's abstract puts on TopMetal1, so an abstract without it would
# short the two grids.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trk_cluster"} continue
  set outline [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
        if {[$wire xMin] < [$outline xMax] && [$wire xMax] > [$outline xMin] &&
            [$wire yMin] < [$outline yMax] && [$wire yMax] > [$outline yMin]} {
          error "a TopMetal1 strap of $net runs over [$inst getName]"
        }
      }
    }
  }
}

write_stage 2_3_pdn
