source [file join [file dirname [info script]] .. common stage.tcl]

open_stage $::env(RESULTS_DIR)/1_synth.odb
source [file join [file dirname [info script]] checks.tcl]
check_top_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc master_width {inst} { microns [[$inst getMaster] getWidth] }
proc master_height {inst} { microns [[$inst getMaster] getHeight] }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# KEPT CELLS
# The forwarded clock's buffer is the source pin of meas_clk_div and holds the
# delay that centres the measurement window, so no buffer removal, sizing or
# buffering of its nets may touch it.
set clock_gate [get_cells u_core.u_meas_port.u_meas_clk_gate]
set_dont_touch $clock_gate
set_dont_touch [get_nets -of_objects [get_pins -of_objects $clock_gate -filter "direction != internal"]]

# SYNTHESIS BUFFERS
# The outline is sized on logic alone, and repair buffers again from placement.
remove_buffers

# MEASURED AREA
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set cells 0
set registers 0
set srams {}
set partitions {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_IOPad* $name]} {
    lappend pads $inst
  } elseif {$name eq "trk_cluster"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [master_area $master]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_twin $name]} {
      set twin [$db findMaster [dict get $scan_twin $name]]
      set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
      incr registers
    }
  }
}
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  error "expected four partitions and two SRAMs, found [llength $partitions] and [llength $srams]"
}
set partition_width [master_width [lindex $partitions 0]]
set partition_height [master_height [lindex $partitions 0]]

# TOP AREA
# Clock tree, repair and hold buffers add about 15% to the cells. Utilization
# counts the top's own cells and SRAMs over the core less the partitions.
set target_utilization 0.53
set growth 1.15
set final_cell_area [expr {($cell_area + $scan_growth) * $growth}]
set top_area [expr {($final_cell_area + $sram_area) / $target_utilization}]

# DIE AND CORE
# Seal ring offset 70 um, bond pad 70 um, pad 180 um and a 20 um gap for the
# core ring give 340 um between die edge and core on every side. With a die
# 1.4 times as wide as tall the core width is x = 1.4 y + 272 um, and the core
# holds four partitions and the top, so 1.4 y^2 + 272 y = top + 4 partitions.
set ring_depth 340.0
set aspect 1.4
set channel 40.0
set site_width 0.48
set row_height 3.78
set partitions_area [expr {4 * $partition_width * $partition_height}]
set offset [expr {($aspect - 1.0) * 2 * $ring_depth}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $aspect * ($top_area + $partitions_area))) / (2 * $aspect)}]
set core_width [expr {$aspect * $core_height + $offset}]
set spine_height [expr {$core_height - 2 * $partition_height}]
set west_width [expr {$core_width - 2 * $partition_width - $channel}]

# Lane capture, its two trees and the matched data delays need a column of
# some width, and the spine must hold an SRAM with its gap to the partition,
# its pin keep-out and a band of rows under its pins. A smaller result widens
# the core and leaves the top below 53%.
set minimum_west_width 60.0
set sram_gap 10.0
set sram_keep_out 20.0
set minimum_spine_height [expr {[master_height [lindex $srams 0]] + $sram_gap + $sram_keep_out + 40.0}]

# The spine also carries every signal between the west and east partitions and
# the top's own logic. About 620 nets crossed each cut through its middle at
# placement (run top-place-5), and a spine of 193 um overflowed in global
# routing. Metal3 and Metal5 give 2.4 horizontal tracks per um each, of which
# global routing leaves 0.50 and 0.85, and the crossing nets may take 75% of
# what is left.
set crossing_nets 620
set horizontal_tracks_per_um [expr {(0.50 + 0.85) / 0.42}]
set routing_spine_height [expr {$crossing_nets / 0.75 / $horizontal_tracks_per_um}]
set minimum_spine_height [expr {max($minimum_spine_height, $routing_spine_height)}]
set derived_spine_height $spine_height
set derived_west_width $west_width
if {$spine_height < $minimum_spine_height} {
  set spine_height $minimum_spine_height
  set core_height [expr {2 * $partition_height + $spine_height}]
  set core_width [expr {$aspect * $core_height + $offset}]
  set west_width [expr {$core_width - 2 * $partition_width - $channel}]
}
if {$west_width < $minimum_west_width} {
  set west_width $minimum_west_width
  set core_width [expr {2 * $partition_width + $channel + $west_width}]
  set core_height [expr {($core_width - $offset) / $aspect}]
  set spine_height [expr {$core_height - 2 * $partition_height}]
}

# The core edges fall on whole sites and rows.
set west_width [expr {ceil($west_width / $site_width) * $site_width}]
# The plain channels round down, since 40 um is their upper limit.
set channel_sites [expr {floor($channel / $site_width) * $site_width}]
set partition_span [expr {ceil($partition_width / $site_width) * $site_width}]
set core_width [expr {$west_width + 2 * $partition_span + $channel_sites}]
set partition_rows [expr {ceil($partition_height / $row_height) * $row_height}]
set spine_height [expr {ceil($spine_height / $row_height) * $row_height}]
set core_height [expr {2 * $partition_rows + $spine_height}]
set die_width [expr {ceil($core_width + 2 * $ring_depth)}]
set die_height [expr {ceil($core_height + 2 * $ring_depth)}]
set core_lx [expr {ceil($ring_depth / $site_width) * $site_width}]
set core_ly [expr {ceil($ring_depth / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
# Metal1 to Metal5 tracks follow the cells' 0.48 um sites and 0.42 um pin rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
# The I/O rows stand 140 um inside the die (seal ring and bond pad), and every
# signal pad is found through the port on its pad pin.
proc pad_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [$inst getName] }
  }
  error "port $port has no pad"
}
proc pads_of {ports} { lmap port $ports { pad_of $port } }
proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
  return $names
}

# Each edge has one pad of each supply, named after its edge in the RTL.
proc supply_pads {edge} {
  set names {}
  foreach master {sg13g2_IOPadIOVss sg13g2_IOPadVss sg13g2_IOPadVdd sg13g2_IOPadIOVdd} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match *_$edge [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  if {[llength $names] != 4} { error "edge $edge has [llength $names] supply pads, not 4" }
  return $names
}

# Further core pairs stand along each edge as Vdd and Vss side by side.
proc extra_supply_pairs {edge} {
  set pairs {}
  foreach net {vdd vss} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "u_pad_${net}_${edge}_extra*" [$inst getName]]} { lappend names [$inst getName] }
    }
    dict set pairs $net [lsort -dictionary $names]
  }
  if {[llength [dict get $pairs vdd]] != [llength [dict get $pairs vss]]} {
    error "edge $edge has unpaired extra supply pads"
  }
  lmap vdd [dict get $pairs vdd] vss [dict get $pairs vss] { list $vdd $vss }
}

# The pads' supply pins join the chip's supplies before the ring is joined by
# abutment, so the ring carries those nets and not nets of its own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# West: each lane's clock sits amid its data pads, L2 to the south and L1 to the north.
# The extra core pairs stand at both ends and beside the middle supplies.
set west_pairs [extra_supply_pairs west]
if {[llength $west_pairs] != 3} { error "the west edge needs three extra supply pairs" }
set west [concat \
  [lindex $west_pairs 0] \
  [pads_of [bits l2_data 0 3]] [pad_of l2_rxclk] [pads_of [bits l2_data 4 7]] \
  [lindex $west_pairs 1] [supply_pads west] \
  [pads_of [bits l1_data 0 3]] [pad_of l1_rxclk] [pads_of [bits l1_data 4 7]] \
  [lindex $west_pairs 2]]
place_pads -row IO_WEST $west

# East: the ten measurement pads stand together at the spine's height, one
# pad pitch apart, so that their wires from the port registers are alike.
set pad_pitch 90.0
set meas [concat [pads_of [bits meas_data 0 3]] [pad_of meas_clk] \
  [pads_of [bits meas_data 4 7]] [pad_of meas_frame]]
set spine_middle [expr {$core_ly + $partition_rows + $spine_height / 2}]
set y [expr {round($spine_middle - $pad_pitch * ([llength $meas] - 1) / 2.0)}]
set east_supply [supply_pads east]
set east_group [list [expr {$y - 2 * $pad_pitch}]]
foreach pad [lrange $east_supply 0 1] offset {-2 -1} {
  place_pad -row IO_EAST -location [expr {$y + $offset * $pad_pitch}] $pad
}
foreach pad $meas {
  place_pad -row IO_EAST -location $y $pad
  set y [expr {$y + $pad_pitch}]
}
foreach pad [lrange $east_supply 2 3] {
  place_pad -row IO_EAST -location $y $pad
  set y [expr {$y + $pad_pitch}]
}
lappend east_group $y

# South: core_clk in the middle of the edge, below the south channel that
# leads it to the spine, with the ring pads beside it.
set middle [expr {round($die_width / 2.0)}]
set south [list \
  -3 [lindex [supply_pads south] 0] -2 [lindex [supply_pads south] 1] \
  -1 [pad_of ring_in] 0 [pad_of core_clk] 1 [pad_of ring_clk] 2 [pad_of ring_out] \
  3 [lindex [supply_pads south] 2] 4 [lindex [supply_pads south] 3]]
foreach {slot pad} $south {
  place_pad -row IO_SOUTH -location [expr {$middle + $slot * $pad_pitch}] $pad
}
set south_group [list [expr {$middle - 3 * $pad_pitch}] [expr {$middle + 5 * $pad_pitch}]]

# North: the partitions cover the core's whole north edge, so every north
# signal reaches the spine down the channel between them. Spread over the
# edge, the pads' wires ran along the core's edge and overflowed global
# routing, so they stand one pad pitch apart over the channel: the chains of
# the west partitions to the west, those of the east partitions to the east,
# and resets, mode pins and supplies between them.
set north {}
foreach chain {0 1 6 7} { lappend north [pad_of scan_in\[$chain\]] [pad_of scan_out\[$chain\]] }
lappend north {*}[lrange [supply_pads north] 0 1]
lappend north {*}[pads_of {core_rst_n l1_rst_n l2_rst_n ring_rst_n test_mode scan_en}]
lappend north {*}[lrange [supply_pads north] 2 3]
foreach chain {2 3 4 5} { lappend north [pad_of scan_in\[$chain\]] [pad_of scan_out\[$chain\]] }
set channel_middle [expr {$core_lx + $west_width + $partition_span + $channel_sites / 2.0}]
set x [expr {round($channel_middle - $pad_pitch * ([llength $north] - 1) / 2.0)}]
set north_group [list $x]
foreach pad $north {
  place_pad -row IO_NORTH -location $x $pad
  set x [expr {$x + $pad_pitch}]
}
lappend north_group $x

# EXTRA SUPPLY PAIRS
# East, south and north have a signal pad group around the middle of the edge,
# which ends at the second value of its extent, one pitch past its last pad.
# Two extra core pairs stand in the stretch below the group and two above it,
# each at a third and two thirds of its stretch, so that no point of the core
# ring is far from a supply pad.
proc place_pairs {row pairs locations} {
  foreach pair $pairs location $locations {
    place_pad -row $row -location [expr {round($location)}] [lindex $pair 0]
    place_pad -row $row -location [expr {round($location) + 90}] [lindex $pair 1]
  }
}
set pair_span [expr {2 * $pad_pitch}]
foreach {row edge length group} [list IO_EAST east $die_height $east_group IO_SOUTH south $die_width $south_group \
                                   IO_NORTH north $die_width $north_group] {
  set pairs [extra_supply_pairs $edge]
  if {[llength $pairs] != 4} {
    error "the $edge edge needs four extra supply pairs"
  }
  lassign $group group_start group_end
  set locations {}
  foreach {low high} [list $ring_depth $group_start $group_end [expr {$length - $ring_depth}]] {
    set free [expr {$high - $low - 2 * $pair_span}]
    if {$free < 0} {
      error "the $edge edge has no room for two supply pairs between $low and $high um"
    }
    lappend locations [expr {$low + $free / 3.0}] [expr {$low + $pair_span + 2 * $free / 3.0}]
  }
  place_pairs $row $pairs $locations
}

place_corners sg13g2_Corner
set io_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

foreach pad $pads {
  if {![$pad isPlaced]} { error "pad [$pad getName] is not placed" }
}

# PARTITIONS
# Two rows of two, 40 um apart, flush with the core's north and south edges.
# The north row is placed R0 and the south row MX, so every pin edge faces the
# spine. Partitions follow the ring order clockwise from the north-west.
proc place_partition {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
set west_x [expr {$core_lx + $west_width}]
set east_x [expr {$west_x + $partition_span + $channel_sites}]
set north_y [expr {$core_uy - $partition_rows}]
set south_y $core_ly
set slots [list \
  u_core.u_cluster0 $west_x $north_y R0 \
  u_core.u_cluster1 $east_x $north_y R0 \
  u_core.u_cluster2 $east_x $south_y MX \
  u_core.u_cluster3 $west_x $south_y MX]
foreach {name x y orientation} $slots {
  place_partition $name $x $y $orientation
}

# SRAMS
# Both memories lie in one row at the east end, under the north east
# partition's pinless half, so that the spine's middle, which the partitions'
# buses cross, keeps its full height for routing. The frame memory is the
# easternmost, by the measurement pads, and the estimator memory abuts it.
# The partition's bus pins lie on its spine edge near its west end; the span
# is read from the view, with the SRAM keep-out added.
set partition_master [[lindex $partitions 0] getMaster]
set pin_end 0
foreach mterm [$partition_master getMTerms] {
  set x [[$mterm getBBox] xMax]
  if {$x < [$partition_master getWidth] / 2} { set pin_end [expr {max($pin_end, $x)}] }
}
set pin_span [expr {[microns $pin_end] + $sram_keep_out}]
foreach inst $srams {
  if {[string match *frame_memory* [$inst getName]]} { set frame_sram $inst }
  if {[string match *estimator_memory* [$inst getName]]} { set estimator_sram $inst }
}
if {![info exists frame_sram] || ![info exists estimator_sram]} {
  error "the frame and estimator memories were not found among the SRAMs"
}
proc on_sites {x origin} { expr {$origin + floor(($x - $origin) / 0.48) * 0.48} }

# Placement moves a memory by up to a track to align its pins, so each one is
# set a few sites inside its bound.
set align_margin 2.0
set frame_x [on_sites [expr {$core_ux - $align_margin - [master_width $frame_sram]}] $core_lx]
set frame_y [expr {$north_y - $sram_gap - [master_height $frame_sram]}]
place_macro -macro_name [$frame_sram getName] -location [list $frame_x $frame_y] -orientation R0

set estimator_x [on_sites [expr {$frame_x - $align_margin - [master_width $estimator_sram]}] $core_lx]
set estimator_y $frame_y
place_macro -macro_name [$estimator_sram getName] -location [list $estimator_x $estimator_y] -orientation R0

foreach inst $srams { $inst setPlacementStatus FIRM }
if {$estimator_x < $east_x + $pin_span} {
  error "an SRAM reaches into a partition's pin span"
}
if {$estimator_x + [master_width $estimator_sram] > $frame_x} {
  error "the SRAMs overlap in x"
}

# ROWS AND KEEP-OUTS
# Rows are cut around every macro with its keep-out, 20 um round the SRAMs for
# the pin escape and 10 um round the partitions. The channels between the
# partitions stay plain: a soft blockage keeps placement out and still lets
# clock and repair buffers in, as the south channel carries core_clk up to
# the spine.
set keep_out 10.0
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

proc block_area {box margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu $margin]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
    [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]
}
foreach inst $srams {
  block_area [$inst getBBox] $sram_keep_out
}
foreach inst $partitions {
  block_area [$inst getBBox] $keep_out
}
foreach y [list $south_y $north_y] {
  set lx [ord::microns_to_dbu [expr {$west_x + $partition_span}]]
  set ly [ord::microns_to_dbu $y]
  set channel_box [odb::dbBlockage_create $block $lx $ly \
    [expr {$lx + [ord::microns_to_dbu $channel_sites]}] [expr {$ly + [ord::microns_to_dbu $partition_rows]}]]
  $channel_box setSoft
}

# No top signal or strap crosses a partition on TopMetal1, the partitions'
# own grid layer, not even over the margin that their abstract leaves open.
set top_metal1 [[$db getTech] findLayer TopMetal1]
foreach inst $partitions {
  set outline [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
}

# MACRO CHECK
# Every macro lies inside the core and overlaps no other macro, and every
# partition's pin edge faces the spine.
set macros [concat $partitions $srams]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
set spine_middle_dbu [ord::microns_to_dbu $spine_middle]
foreach inst $partitions {
  set outline [$inst getBBox]
  set facing [expr {[$outline yMin] > $spine_middle_dbu ? [$outline yMin] : [$outline yMax]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$box yMin] != $facing && [$box yMax] != $facing} {
      error "pin [$iterm getName] of [$inst getName] does not lie on the spine edge"
    }
  }
}

# REPORT
set core_area [expr {$core_width * $core_height}]
set free_area [expr {$core_area - $partitions_area}]
set placed_utilization [expr {($cell_area + $scan_growth + $sram_area) / $free_area}]
set final_utilization [expr {($final_cell_area + $sram_area) / $free_area}]
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "cells after buffer removal        %d" $cells]
puts $report [format "cell area                         %.0f um2" $cell_area]
puts $report [format "registers to scan flops           %d, +%.0f um2" $registers $scan_growth]
puts $report [format "cell area with tree and repair    %.0f um2 (x %.2f)" $final_cell_area $growth]
puts $report [format "SRAM area                         %.0f um2" $sram_area]
puts $report [format "top area at %.0f%%                  %.0f um2" [expr {100 * $target_utilization}] $top_area]
puts $report [format "partition outline                 %.2f x %.2f um" $partition_width $partition_height]
puts $report [format "core                              %.2f x %.2f um" $core_width $core_height]
puts $report [format "west column at 53%%                 %.2f um" $derived_west_width]
puts $report [format "spine at 53%%                       %.2f um" $derived_spine_height]
puts $report [format "west column                       %.2f um" $west_width]
puts $report [format "spine                             %.2f um (at least %.2f um)" $spine_height $minimum_spine_height]
puts $report [format "channel                           %.2f um" $channel_sites]
puts $report [format "die                               %.0f x %.0f um, aspect %.3f" $die_width $die_height [expr {double($die_width) / $die_height}]]
puts $report [format "utilization at placement          %.1f%%" [expr {100 * $placed_utilization}]]
puts $report [format "utilization expected at the end   %.1f%%" [expr {100 * $final_utilization}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan.rpt]

write_stage 2_1_floorplan
