source [file join [file dirname [info script]] flat_session.tcl]

# TARGETS
# Insertion and skew in ns, over every register of the clock in the chip.
set targets {
  core_clk {6.0 0.7}
  l1_rxclk {3.5 0.5}
  l2_rxclk {3.5 0.5}
}

set report [open $::env(REPORT) w]
puts $report "clock trees, flat, corner $corner, from the pad to each register's clock pin (latest arrival)"
puts $report [format "%-9s %9s %9s %11s %9s %11s %9s  %s" clock registers partition "insertion" limit skew limit result]

set partition_names [lmap partition $partitions { get_full_name $partition }]
set failures 0
set details {}
foreach {clock limits} $targets {
  lassign $limits insertion_limit skew_limit
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "no register is clocked by $clock"
  }

  # ARRIVALS
  # Both ends of the skew are latest arrivals, so the 5% derates do not widen it.
  set latest -1e30
  set earliest 1e30
  set in_partitions 0
  set arrivals {}
  foreach pin $pins {
    set delay [clock_delay_from_pad $pin [active_transition $pin]]
    lappend arrivals [list $delay [get_full_name $pin]]
    if {$delay > $latest} {
      set latest $delay
      set latest_pin [get_full_name $pin]
    }
    if {$delay < $earliest} {
      set earliest $delay
      set earliest_pin [get_full_name $pin]
    }
    set hierarchy [lindex [split [get_full_name $pin] /] 0]
    if {$hierarchy in $partition_names} {
      incr in_partitions
    }
  }
  if {$clock eq "core_clk" && $in_partitions == 0} {
    error "no core_clk register inside a partition was found"
  }

  set skew [expr {$latest - $earliest}]
  set result pass
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set result FAIL
    incr failures
  }
  puts $report [format "%-9s %9d %9d %11.3f %9.1f %11.3f %9.1f  %s" $clock [llength $pins] $in_partitions \
    $latest $insertion_limit $skew $skew_limit $result]
  lappend details [format "%-9s latest   %.3f ns at %s" $clock $latest $latest_pin]
  lappend details [format "%-9s earliest %.3f ns at %s" $clock $earliest $earliest_pin]

  # The five earliest and five latest pins show whether the skew is a few
  # outliers or the whole tree.
  set sorted [lsort -real -index 0 $arrivals]
  foreach {end range} [list early [lrange $sorted 0 4] late [lreverse [lrange $sorted end-4 end]]] {
    foreach arrival $range {
      lappend details [format "%-9s %-5s    %.3f ns at %s" $clock $end {*}$arrival]
    }
  }
}

puts $report ""
puts $report [join $details "\n"]
puts $report [expr {$failures ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
close $report
puts [exec cat $::env(REPORT)]
exit [expr {$failures ? 1 : 0}]
