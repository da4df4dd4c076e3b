set ::clock_tree_built 1
source flow/load.tcl

# the changed partition on its extraction, scaled as sign-off scales it, with the test controls free
load_stage $build/final.odb
foreach {corner scale} {slow 1.12 fast 0.88} {
  read_spef -corner $corner $build/reports/final_$corner.spef
}
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_transition 1000 [current_design]
set report [open $build/reports/eco_check.txt w]
set failures 0

# setup and hold through the new cells and over the whole partition
set new_pins [get_pins -of_objects [get_cells eco_init_freq_*]]
foreach corner {slow fast} {
  foreach delay {max min} {
    set kind [dict get {max setup min hold} $delay]
    # a path lives only until the next search, so each slack is read at once
    set through [lindex [sta::find_timing_paths -through $new_pins -path_delay $delay -corner $corner \
      -group_path_count 1 -sort_by_slack] 0]
    if {$through eq ""} {
      utl::error FLW 71 "no $kind path through the patch at $corner"
    }
    set through_slack [sta::time_sta_ui [$through slack]]
    set worst [lindex [sta::find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set worst_slack [sta::time_sta_ui [$worst slack]]
    puts $report [format "%s %s: %.3f ns through the patch, %.3f ns over the partition" $corner $kind \
      $through_slack $worst_slack]
    if {$worst_slack < 0} {
      incr failures
    }
  }
}
report_checks -through $new_pins -path_delay max -corner slow -format full_clock_expanded > $build/reports/eco_path_slow.txt

# Liberty's slew, capacitance and fanout limits, on the rerouted nets and on the rest
set touched {}
foreach name [split [string trim [read [open $build/touched_nets.txt]]] "\n"] {
  dict set touched $name 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $build/reports/eco_limits.txt
set limits [open $build/reports/eco_limits.txt]
set over {touched 0 other 0}
foreach line [split [read $limits] "\n"] {
  if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line - name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  set net_name [expr {[llength $pins] == 1 ? [[sta::sta_to_db_net [get_nets -of_objects $pins]] getName] : $name}]
  dict incr over [expr {[dict exists $touched $net_name] ? "touched" : "other"}]
}
close $limits
puts $report [format "limits: %d violations on the %d rerouted nets, %d elsewhere" \
  [dict get $over touched] [dict size $touched] [dict get $over other]]
incr failures [expr {[dict get $over touched] + [dict get $over other]}]

puts $report [expr {$failures == 0 ? "PASS" : "FAIL: $failures"}]
close $report
if {$failures > 0} {
  exit 1
}
