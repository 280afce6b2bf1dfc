# Hold slack at the typical corner

set mode $::env(MEASURE_MODE)
set name hold_tt_$mode
if { $::env(MEASURE_CORNER) ne "TT" } {
  puts "FAIL $name: corner $::env(MEASURE_CORNER), not TT"
  exit 1
}

# time the design in this mode
source $::env(MEASURE_REPOSITORY)/scripts/timing_setup.tcl

# report the worst hold paths
progress "timing hold"
set worst [sta::worst_slack_cmd min]
set violations [sta::endpoint_violation_count min]
if { $violations > 0 } {
  report_checks -path_delay min -format end -group_path_count 20 -slack_max 0
  report_checks -path_delay min -slack_max 0 -fields {slew cap fanout}
}

# print the figures
puts ""
puts [format "%-6s %-6s %10s %11s  %s" mode corner "worst ps" violations parasitics]
puts [format "%-6s %-6s %10.1f %11d  %s" $mode TT [sta::time_sta_ui $worst] $violations \
  [expr { [info exists ::env(MEASURE_SPEF)] ? [file tail $::env(MEASURE_SPEF)] : "estimated" }]]

if { $worst > 1e29 } {
  puts "FAIL $name: no hold check found"
  exit 1
}
if { $violations > 0 } {
  puts [format "FAIL %s: %d endpoints miss hold, worst %.1f ps" $name $violations [sta::time_sta_ui $worst]]
  exit 1
}
puts "PASS $name"
