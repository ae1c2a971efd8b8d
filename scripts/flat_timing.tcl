source [file join [file dirname [info script]] flat_session.tcl]

set report [open $::env(REPORT) w]
puts $report "flat timing, mode $::env(MODE), corner $corner"
puts $report "top       $::env(TOP_NETLIST), $::env(TOP_SPEF)"
puts $report "partition $::env(CLUSTER_NETLIST), $::env(CLUSTER_SPEF), on [join [lmap partition $partitions { get_full_name $partition }] {, }]"
puts $report "exceptions $partition_sdc, on each instance [join [dict values $partition_exceptions] {, }]"
puts $report [format "%-6s %14s %16s  %s" check "WNS (ns)" "TNS (ns)" result]

# SLACK
# A worst slack of 1e30 or more means that nothing was timed, which is a failure too.
set failures 0
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  set total [sta::total_negative_slack_cmd $min_max]
  if {$worst >= 1e29} {
    set result "FAIL (no path)"
    incr failures
  } elseif {$worst < 0.0} {
    set result FAIL
    incr failures
  } else {
    set result pass
  }
  puts $report [format "%-6s %14s %16s  %s" $check [ns $worst] [ns $total] $result]
}

# WORST PATHS
foreach min_max {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $min_max -group_path_count 1 -format end
  puts $report [sta::redirect_string_end]
}

puts $report [expr {$failures ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
close $report
puts [exec cat $::env(REPORT)]
exit [expr {$failures ? 1 : 0}]
