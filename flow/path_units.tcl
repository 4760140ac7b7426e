# Worst setup paths of a placed level, by the units they start and end in
source $::env(FLOW_DIR)/open.tcl
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "(port)"
  }
  return [lindex [split $name /] 0]
}

set report [open $::env(OUTPUT) w]
puts $report [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] / 1e-9}]]
puts $report [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] / 1e-9}]]

set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts $report "failing_endpoints [llength $failing]"

set paths [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack]
puts $report "slack_ps start_unit end_unit levels startpoint endpoint"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set levels [expr {[llength [get_property $path points]] / 2}]
  puts $report [format "%.1f %s %s %d %s %s" [get_property $path slack] \
    [unit_of $start] [unit_of $end] $levels [get_full_name $start] [get_full_name $end]]
}
close $report
