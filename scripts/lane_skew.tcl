source [file join [file dirname [info script]] flat_session.tcl]

# Each data pin's delay from its pad to the D pin of every FIFO register that
# captures it, both transitions, against the delay of the lane clock from its
# pad to that register's clock pin.
set window 1.0
set lanes {l1 l2}

set report [open $::env(REPORT) w]
puts $report "lane skew, flat, corner $corner, data pad to D against clock pad to the same register's clock pin (latest arrival)"
puts $report [format "%-12s %-5s %9s %12s %12s %12s  %s" pin edge registers "data (ns)" "clock (ns)" "difference" result]

set failures 0
foreach lane $lanes {
  set names [lsort -dictionary [lmap port [get_ports ${lane}_data*] { get_full_name $port }]]
  set data_ports [lmap name $names { get_ports $name }]
  if {[llength $data_ports] != 8} {
    error "expected 8 data pins on lane $lane, found [llength $data_ports]"
  }
  foreach port $data_ports {
    set captures {}
    foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
      set register [get_cells -of_objects $endpoint]
      set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"]
      if {[llength $clock_pin] == 1} {
        lappend captures $endpoint $clock_pin
      }
    }
    if {[llength $captures] == 0} {
      error "[get_full_name $port] reaches no register"
    }

    # PAD TO FLOP
    foreach edge {rise fall} {
      set worst_difference 0.0
      foreach {data_pin clock_pin} $captures {
        set path_end [find_timing_paths -${edge}_from $port -to $data_pin -path_delay max]
        if {[llength $path_end] != 1} {
          error "no $edge path from [get_full_name $port] to [get_full_name $data_pin]"
        }
        set pad_arrival ""
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if {[get_name $pin] eq "pad" && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set pad_arrival [get_property $point arrival]
          }
          set data_arrival [get_property $point arrival]
        }
        if {$pad_arrival eq ""} {
          error "the path from [get_full_name $port] passes no pad"
        }
        set data_delay [expr {$data_arrival - $pad_arrival}]
        set clock_delay [clock_delay_from_pad $clock_pin [active_transition $clock_pin]]
        set difference [expr {$data_delay - $clock_delay}]
        if {abs($difference) >= abs($worst_difference)} {
          set worst_difference $difference
          set worst [list $data_delay $clock_delay]
        }
      }
      set result pass
      if {abs($worst_difference) > $window} {
        set result FAIL
        incr failures
      }
      puts $report [format "%-12s %-5s %9d %12.3f %12.3f %12.3f  %s" [get_full_name $port] $edge \
        [expr {[llength $captures] / 2}] {*}$worst $worst_difference $result]
    }
  }
}

puts $report [format "window +-%.1f ns" $window]
puts $report [expr {$failures ? "LANE SKEW FAIL" : "LANE SKEW PASS"}]
close $report
puts [exec cat $::env(REPORT)]
exit [expr {$failures ? 1 : 0}]
