source [file join [file dirname [info script]] open_database.tcl]

# Signal and clock nets may use routing layers up to TopMetal1. The ports of
# the top sit on the bond pads, whose pad opening is TopMetal2 by the kit's
# I/O library, so a port shape on TopMetal2 passes only inside a bond pad.
set top_layer TopMetal1
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
if {$limit <= 0} {
  error "$top_layer is not a routing layer"
}

proc above {layer} {
  expr {$layer ne "NULL" && [$layer getRoutingLevel] > $::limit}
}

set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad_* [[$inst getMaster] getName]]} {
    lappend bond_pads [$inst getBBox]
  }
}

proc inside_bond_pad {box} {
  foreach pad $::bond_pads {
    if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] &&
        [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
      return 1
    }
  }
  return 0
}

# WIRES
set nets 0
set wire_misses {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # The decoder's layer after a via is the via's upper layer.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {[above $layer]} {
      lappend wire_misses "[$net getName] on [$layer getName]"
      break
    }
  }
}

# PORTS
set ports 0
set pad_ports 0
set port_misses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![above [$box getTechLayer]]} continue
      if {[inside_bond_pad $box]} {
        incr pad_ports
      } else {
        lappend port_misses "[$bterm getName] on [[$box getTechLayer] getName] outside a bond pad"
      }
    }
  }
}

set file [open $::env(REPORT) w]
puts $file "[$block getName] signal layers: $nets signal nets, $ports ports, top layer $top_layer"
puts $file "  wires above $top_layer: [llength $wire_misses]"
foreach miss [lrange $wire_misses 0 19] {
  puts $file "    $miss"
}
puts $file "  port shapes above $top_layer outside a bond pad: [llength $port_misses] ($pad_ports inside bond pads)"
foreach miss [lrange $port_misses 0 19] {
  puts $file "    $miss"
}
set verdict [expr {[llength $wire_misses] + [llength $port_misses] == 0 ? "PASS" : "FAIL"}]
puts $file "SIGNAL LAYERS $verdict"
close $file
puts [exec cat $::env(REPORT)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
