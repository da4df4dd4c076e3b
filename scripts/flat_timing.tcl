source scripts/flat_load.tcl
set corner [setting CORNER slow]
set mode [setting MODE func]
set ::env(MODE) $mode
set out [setting OUT build/checks]
file mkdir $out
set failures {}

if {[catch {
  read_libraries $corner
  set partitions [link_flat]
  read_sdc [readable [setting TOP_SDC constraints/rch_top.sdc]]

  # the top's constraints see each partition as a timing view, so the crossings inside it are added
  # here once per group, as the partition's own constraints state them
  set sample_period [get_property [get_clocks sclk0] period]
  set core_period [get_property [get_clocks cclk] period]
  set ring_period [get_property [get_clocks rclk] period]
  foreach group {0 1 2 3} {
    set sample [get_clocks sclk$group]
    set_max_delay $core_period -ignore_clock_latency -from $sample -to [get_clocks cclk]
    set_false_path -hold -from $sample -to [get_clocks cclk]
    set_max_delay $sample_period -ignore_clock_latency -from [get_clocks cclk] -to $sample
    set_false_path -hold -from [get_clocks cclk] -to $sample
    set_max_delay $sample_period -ignore_clock_latency -from [get_clocks rclk] -to $sample
    set_false_path -hold -from [get_clocks rclk] -to $sample
    set_max_delay $ring_period -ignore_clock_latency -from $sample -to [get_clocks rclk]
    set_false_path -hold -from $sample -to [get_clocks rclk]
  }

  set_propagated_clock [all_clocks]
  read_flat_parasitics $corner $partitions
} message]} {
  puts "FAIL $mode $corner: $message"
  exit 1
}

# parasitics
lassign [unannotated_drivers] reported unannotated
puts "$mode $corner: [llength $unannotated] unannotated nets with loads ($reported drivers reported)"
foreach name [lrange $unannotated 0 9] {
  puts "  unannotated $name"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] nets without parasitics"
}

# worst and total slack of each path group, setup and hold
set summary [open $out/flat_${mode}_$corner.summary w]
set recovery [open $out/flat_${mode}_$corner.recovery w]
set header [format "%-6s %-5s %-14s %-5s %10s %10s %8s %8s" mode corner group check worst_ns tns_ns failing paths]
puts $header
puts $summary $header
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set ends [sta::find_timing_paths -path_group [list $group] -path_delay $delay \
      -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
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
      if {$group eq "asynchronous"} {
        set clock [$end target_clk]
        set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        set key [list $name [$end check_role]]
        if {![info exists async($key)] || $slack < $async($key)} {
          set async($key) $slack
        }
      }
    }
    set line [format "%-6s %-5s %-14s %-5s %10.3f %10.3f %8d %8d" $mode $corner [string map {" " _} $group] \
      $check $worst $total $failing [llength $ends]]
    puts $line
    puts $summary $line
    if {$failing} {
      lappend failures [format "%s %s: %d endpoints, worst %.3f ns" $group $check $failing $worst]
    }
  }
}
close $summary

# recovery and removal by the capturing clock, for the reset report
foreach key [lsort [array names async]] {
  lassign $key clock role
  puts $recovery [format "%-8s %-10s %10.3f" $clock $role $async($key)]
}
close $recovery

foreach failure $failures {
  puts "FAIL $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $mode $corner: flat timing met, every net annotated"
