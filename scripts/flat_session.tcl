foreach name {MODE CORNER SDC TOP_NETLIST TOP_SPEF CLUSTER_NETLIST CLUSTER_SPEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
foreach name {SDC TOP_NETLIST TOP_SPEF CLUSTER_NETLIST CLUSTER_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) cannot be read"
  }
}
set corner $::env(CORNER)

# LIBERTY BY CORNER
# The SRAM views have no -40 C corner, so the fast corner takes their -55 C one.
set corner_libs {
  slow {cells slow_1p08V_125C sram slow_1p08V_125C io slow_1p08V_3p0V_125C}
  fast {cells fast_1p32V_m40C sram fast_1p32V_m55C io fast_1p32V_3p6V_m40C}
}
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set libs [dict get $corner_libs $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $libs cells].lib]
lappend libraries {*}[lsort [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_[dict get $libs sram].lib]]
lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $libs io].lib
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
# The partition's own netlist defines trk_cluster, so no partition view is read.
read_verilog $::env(CLUSTER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design roseslug_trk

set partitions [get_cells -filter "ref_name == trk_cluster" *]
if {[llength $partitions] != 4} {
  error "expected four trk_cluster instances, found [llength $partitions]"
}

# CONSTRAINTS
# A constraint that matches nothing is reported as a warning, which fails the session.
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {(Warning|Error)} $sdc_messages]} {
  error "constraints in $::env(SDC) match nothing or are rejected"
}
set_propagated_clock [all_clocks]

# PARTITION EXCEPTIONS
# Every instance takes the path exceptions of the partition's own SDC for this
# mode, such as the ring node's crossing bounds and the scan links. The file is
# run once per instance in a separate interpreter that knows only the commands
# below and looks every object up under the instance. Clocks, port delays and
# the settings that the top's SDC makes as well are dropped, because the top's
# clocks reach the partitions through their ports. Any other command, and any
# query that finds nothing on an instance, -quiet or not, fails the session.
set partition_sdc [file join [file dirname $::env(SDC)] trk_cluster_$::env(MODE).sdc]
if {![file readable $partition_sdc]} {
  error "$partition_sdc cannot be read"
}
set partition_exceptions {}
set partition_clocks {}

# Cells, pins and nets by their path inside the instance, ports as its own pins.
# Queries are run through eval, because OpenSTA reads the text of each calling
# command as a list to find the SDC line of a warning.
proc partition_objects {instance command args} {
  set patterns {}
  set filter {}
  while {[llength $args] > 0} {
    set args [lassign $args word]
    if {$word eq "-quiet"} continue
    if {$word eq "-filter"} {
      set args [lassign $args filter]
    } elseif {[string match -* $word]} {
      error "$command $word is not supported in a partition's SDC"
    } else {
      foreach pattern [string map {\\ \\\\} $word] {
        lappend patterns $pattern
      }
    }
  }

  if {$filter ne "" && $command ni {get_cells get_pins get_nets get_ports}} {
    error "$command -filter is not supported in a partition's SDC"
  }
  switch -- $command {
    get_clocks {
      set query [list get_clocks $patterns]
    }
    all_clocks {
      set names {}
      dict for {pin name} $::partition_clocks {
        if {[string first $instance/ [get_full_name $pin]] == 0} {
          lappend names $name
        }
      }
      set query [list get_clocks [lsort -unique $names]]
    }
    all_inputs - all_outputs {
      set direction [expr {$command eq "all_inputs" ? "input" : "output"}]
      set query [list get_pins -of_objects [get_cells $instance] -filter "direction == $direction"]
    }
    default {
      if {$command eq "get_ports" && [lsearch -glob $patterns */*] >= 0} {
        error "get_ports $patterns names no port"
      }
      set query [list [expr {$command eq "get_ports" ? "get_pins" : $command}]]
      if {$filter ne ""} {
        lappend query -filter $filter
      }
      lappend query [lmap pattern $patterns { string cat $instance / $pattern }]
    }
  }

  set found [eval $query]
  if {[llength $found] == 0} {
    error "$command $patterns finds nothing on $instance"
  }
  return $found
}

# A partition port is a hierarchical pin here, which is no start or end point,
# so -from and -to on ports become the first and the last -through.
proc partition_exception {instance command args} {
  set first {}
  set last {}
  set words {}
  while {[llength $args] > 0} {
    set args [lassign $args word]
    if {$word ni {-from -to}} {
      lappend words $word
      continue
    }
    set args [lassign $args objects]
    set objects [join $objects]
    set ports {}
    foreach object $objects {
      if {[sta::object_type $object] eq "Pin" && [get_property $object is_hierarchical]} {
        lappend ports $object
      }
    }
    if {[llength $ports] == 0} {
      lappend words $word $objects
    } elseif {[llength $ports] < [llength $objects]} {
      error "$command $word mixes ports of $instance with other objects"
    } elseif {$word eq "-from"} {
      set first [list -through $ports]
    } else {
      set last [list -through $ports]
    }
  }
  eval [concat [list $command] $first $words $last]
  dict incr ::partition_exceptions $instance
}

# The partition's clocks are only noted, for the check that the top's clock
# of the same name reaches each clock port.
proc partition_clock {args} {
  set index [lsearch -exact $args -name]
  if {$index < 0} {
    error "create_clock without -name in a partition's SDC"
  }
  foreach pin [lindex $args end] {
    dict set ::partition_clocks $pin [lindex $args $index+1]
  }
}

# The port budget procedures that the SDC sources are not needed here.
proc partition_source {reader file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    interp invokehidden $reader source $file
  }
}

proc apply_partition_sdc {sdc instance} {
  set reader [interp create]
  $reader hide source
  interp alias $reader source {} partition_source $reader
  foreach command {get_cells get_pins get_nets get_ports get_clocks all_clocks all_inputs all_outputs} {
    interp alias $reader $command {} partition_objects $instance $command
  }
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    interp alias $reader $command {} partition_exception $instance $command
  }
  interp alias $reader create_clock {} partition_clock
  foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load set_input_delay set_output_delay} {
    interp alias $reader $command {} list
  }
  interp alias $reader at_mean_arrival {} list -clock

  set failed [catch {interp invokehidden $reader source $sdc} message options]
  interp delete $reader
  if {$failed} {
    error "$sdc on $instance: $message" [dict get $options -errorinfo]
  }
}

sta::redirect_string_begin
set failed [catch {
  foreach partition $partitions {
    dict set partition_exceptions [get_full_name $partition] 0
    apply_partition_sdc $partition_sdc [get_full_name $partition]
  }
} message options]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$failed} {
  error $message [dict get $options -errorinfo]
}
if {[regexp {(Warning|Error)} $sdc_messages]} {
  error "exceptions in $partition_sdc match nothing or are rejected"
}
puts "exceptions from $partition_sdc: $partition_exceptions"

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(CLUSTER_SPEF)
}
# Signoff judges each level's own annotation. Here every driver inside the
# partitions must be annotated, which shows that each -path read took hold.
# Nets from the top's ports to the pads carry no wire and are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count:\n$annotation"
}
# A driver whose net has no load, such as a clock tree's dummy load, has no
# wire to extract and is not counted, nor is a load pin that the report lists
# on a net through a partition's port.
set inside {}
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  foreach partition $partitions {
    if {[string first "[get_full_name $partition]/" $driver] != 0} continue
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 1} {
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0 || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    }
    lappend inside $driver
  }
}
if {[llength $inside] > 0} {
  error "[llength $inside] drivers inside the partitions have no parasitics, for example [lindex $inside 0]"
}

proc ns {value} { sta::format_time $value 3 }

# Latest arrival of one transition at a clock pin, less the arrival at the
# pad on the same path, in ns. The board's driving cell is left out this way.
proc clock_delay_from_pad {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set pad_pin ""
  foreach step [$path pins] {
    if {[get_name $step] eq "pad" && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $step] ref_name]]} {
      set pad_pin $step
    }
  }
  if {$pad_pin eq ""} {
    error "the clock of [get_full_name $pin] comes from no pad"
  }
  set start_edge [expr {[[$path start_path] edge] eq "^" ? "rise" : "fall"}]
  set pad_path [sta::vertex_worst_arrival_path_rf [lindex [$pad_pin vertices] 0] $start_edge max]
  return [expr {([$path arrival] - [$pad_path arrival]) * 1e9}]
}

# The clock pin's active transition: a latch with GATE_N opens on the falling one.
proc active_transition {pin} {
  expr {[get_property $pin lib_pin_name] eq "GATE_N" ? "fall" : "rise"}
}

# Arrivals are computed on first use.
sta::worst_slack_cmd max

# Each partition clock must arrive at its port as the top's clock of that name,
# which the partition's exceptions name.
dict for {pin name} $partition_clocks {
  set loads [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "[get_full_name $pin] drives nothing inside the partition"
  }
  foreach load $loads {
    set clocks [lmap clock [get_property $load clocks] { get_name $clock }]
    if {$name ni $clocks} {
      error "[get_full_name $load] behind [get_full_name $pin] has the clocks {$clocks}, not $name"
    }
  }
}
