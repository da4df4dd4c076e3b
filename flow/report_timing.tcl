source flow/load.tcl
load_stage $env(DATABASE)
estimate_parasitics -placement
set report $env(REPORT)

# worst and total negative slack of each path group, setup at the slow corner
set summary [open $report.summary w]
puts $summary [format "%-12s %-16s %10s %10s %10s" mode group wns_ns tns_ns failing]
foreach group [lsort [sta::path_group_names]] {
  set ends [sta::find_timing_paths -path_group [list $group] -path_delay max -corner slow \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    continue
  }
  set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-12s %-16s %10.3f %10.3f %10d" $env(MODE) $group $worst $total $failing]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
