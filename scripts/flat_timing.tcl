source scripts/flat_load.tcl
set corner [setting CORNER slow]
set mode [setting MODE func]
set ::env(MODE) $mode
set out [setting OUT build/checks]
file mkdir $out
set failures {}

if {[catch {
  load_flat_timing $corner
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

# recovery and removal by the capturing clock, for the reset report
foreach key [lsort [array names async]] {
  lassign $key clock role
  puts $recovery [format "%-8s %-10s %10.3f" $clock $role $async($key)]
}
close $recovery

# worst check at each pin of a list, with its startpoint
proc worst_by_pin {pins delay} {
  set worst {}
  if {![llength $pins]} {
    return $worst
  }
  set ends [sta::find_timing_paths -to $pins -path_delay $delay -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      set start [get_full_name [lindex [[$end path] pins] end]]
      dict set worst $name [list $slack $start]
    }
  }
  return $worst
}

proc worst_of {slacks} {
  set found {}
  dict for {name row} $slacks {
    if {![llength $found] || [lindex $row 0] < [lindex $found 1]} {
      set found [list $name [lindex $row 0]]
    }
  }
  return $found
}

# asynchronous reset pins and the stop gates' enables, found from the library cells
if {[catch {
  set reset_pins {}
  set gates {}
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set inst [$instances next]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    foreach name [async_ports $cell] {
      lappend reset_pins [$inst find_pin $name]
    }
    if {[string match sg13g2_*lgcp_* [sta::LibertyCell_name $cell]]} {
      lappend gates $inst
    }
  }
  $instances finish

  set recovery_slack [worst_by_pin $reset_pins max]
  set removal_slack [worst_by_pin $reset_pins min]
  set gate_pins [lmap inst $gates {$inst find_pin GATE}]
  set setup_slack [worst_by_pin $gate_pins max]
  set hold_slack [worst_by_pin $gate_pins min]
} message]} {
  puts "FAIL $mode $corner: $message"
  exit 1
}

# recovery at every reset pin, and removal at every pin that por_n does not clear directly, because the
# constraints make the hold paths from por_n false
set line_format "%-6s %-5s %-9s %-10s %10s  %s"
set header [format $line_format mode corner scope check worst_ns "timed pins, worst"]
puts $header
puts $summary $header
set missing(recovery) {}
set missing(removal) {}
set from_port 0
foreach pin $reset_pins {
  set name [get_full_name $pin]
  if {![dict exists $recovery_slack $name]} {
    lappend missing(recovery) $name
  } elseif {![dict exists $removal_slack $name]} {
    set start [lindex [dict get $recovery_slack $name] 1]
    if {$start eq "por_n"} {
      incr from_port
    } else {
      lappend missing(removal) "$name from $start"
    }
  }
}
foreach {check slacks} [list recovery $recovery_slack removal $removal_slack] {
  set timed "[dict size $slacks] of [llength $reset_pins] pins"
  if {$check eq "removal" && $from_port} {
    append timed ", $from_port from por_n untimed"
  }
  if {![llength $reset_pins]} {
    set line [format $line_format $mode $corner reset $check - "no asynchronous reset pin found"]
  } elseif {![dict size $slacks]} {
    set line [format $line_format $mode $corner reset $check - $timed]
  } else {
    lassign [worst_of $slacks] name worst
    set line [format $line_format $mode $corner reset $check [format %.3f $worst] "$timed, $name"]
    if {$worst < 0} {
      lappend failures [format "reset %s: worst %.3f ns at %s" $check $worst $name]
    }
  }
  puts $line
  puts $summary $line
}
if {![llength $reset_pins]} {
  lappend failures "no asynchronous reset pin found"
}
foreach check {recovery removal} {
  if {[llength $missing($check)]} {
    lappend failures \
      "[llength $missing($check)] reset pins without a $check check, [lindex $missing($check) 0] first"
  }
}

# one stop gate on each sample clock, its enable timed for setup and hold
foreach group {0 1 2 3} {
  set stopped($group) {}
}
foreach inst $gates {
  set clocks [lmap clock [get_property [$inst find_pin CLK] clocks] {get_name $clock}]
  foreach group {0 1 2 3} {
    if {"sclk$group" in $clocks} {
      lappend stopped($group) $inst
    }
  }
}
foreach group {0 1 2 3} {
  if {![llength $stopped($group)]} {
    lappend failures "no stop gate on sclk$group"
  }
  foreach inst $stopped($group) {
    set name [get_full_name $inst]/GATE
    foreach {check slacks} [list setup $setup_slack hold $hold_slack] {
      if {![dict exists $slacks $name]} {
        set line [format $line_format $mode $corner sclk$group $check - "$name untimed"]
        lappend failures "stop gate $name has no $check check"
      } else {
        set worst [lindex [dict get $slacks $name] 0]
        set line [format $line_format $mode $corner sclk$group $check [format %.3f $worst] $name]
        if {$worst < 0} {
          lappend failures [format "stop gate %s %s: %.3f ns" $name $check $worst]
        }
      }
      puts $line
      puts $summary $line
    }
  }
}
close $summary

foreach failure $failures {
  puts "FAIL $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $mode $corner: flat timing met, every net annotated"
