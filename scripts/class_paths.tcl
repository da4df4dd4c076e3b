# worst setup path of each class of paths, flat across both levels from the flat timing's session (sta),
# or in one level on the flow's own estimate of a stage (openroad, with LEVEL, BUILD and STAGE set); the
# classes are named by where the path starts and ends, the first rule that matches wins
# DELAY=min gives the worst hold path of each class instead, and a level reads SPEF when it is given
set delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "max"}]
if {$delay ni {max min}} {
  puts "FAIL classes: DELAY is max or min, not $delay"
  exit 1
}
set suffix [expr {$delay eq "min" ? "_hold" : ""}]
if {[info exists ::env(STAGE)]} {
  set ::clock_tree_built 1
  source flow/load.tcl
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
  set mode $::env(MODE)
  set out $::env(OUT)
  set corners [list $corner]
  if {[catch {
    load_stage $build/$::env(STAGE).odb
    if {[info exists ::env(SPEF)]} {
      read_spef $::env(SPEF)
    } else {
      estimate_parasitics -global_routing
    }
  } message]} {
    puts "FAIL classes $mode $corner: $message"
    exit 1
  }
  set report_name classes_${top}_$mode[expr {$corner eq "slow" ? "" : "_$corner"}]$suffix
} else {
  source scripts/flat_load.tcl
  set corner [setting CORNER slow]
  set mode [setting MODE func]
  set ::env(MODE) $mode
  set out [setting OUT build/checks]
  if {[catch {
    load_flat_timing $corner
  } message]} {
    puts "FAIL classes $mode $corner: $message"
    exit 1
  }
  set report_name classes_${mode}_$corner$suffix
}
file mkdir $out

proc pin_or_port {name} {
  if {[port_name $name]} {
    return [get_ports $name]
  }
  return [sta::find_pin $name]
}

proc port_name {pin} {
  return [expr {[string first / $pin] < 0}]
}

proc path_class {start end role gate clock} {
  global top
  set pair_start [regexp {^u_pair\d/} $start]
  set pair_end [regexp {^u_pair\d/} $end]
  if {[port_name $start] && [string match scan_in* $start] || [port_name $end] && [string match scan_out* $end]} {
    return "scan ports"
  }
  if {[regexp {/SCD$|/scan_in\[\d+\]$} $end] || [regexp {/scan_out\[\d+\]$} $start]} {
    return "scan chains"
  }
  if {$role eq "recovery"} {
    return "reset recovery"
  }
  if {$gate} {
    return "stop gate enable"
  }
  if {[port_name $start] && [regexp {^(s\d_|smp_)data} $start]} {
    return "sample inputs"
  }
  if {[port_name $start] && [string match fmt_* $start] || [port_name $end] && [string match fmt_* $end]} {
    return "formatter port"
  }
  if {$clock eq "rclk"} {
    return "ring"
  }
  foreach {pattern name} {
    /u_state_store/u_sram/ "state-store SRAM"
    /u_eb_sram/ "elastic buffer SRAM"
    .u_deinterleave "de-interleave and its SRAM"
  } {
    if {[string first $pattern /$start] >= 0 || [string first $pattern /$end] >= 0} {
      return $name
    }
  }
  if {$pair_start != $pair_end} {
    return "partition to top"
  }
  foreach {pattern name} {
    /u_interp/ interpolator /u_npml/ "ACS and detector" /u_fir2d/ FIR /u_lms/ LMS /u_timing_loop/ "timing loop"
    /u_state_store/ "state store" /u_regs/ "partition registers" /u_stop_ctrl/ "stop control"
    .u_align "alignment" .u_sync "sync detect" .u_strip "code strip" .u_buffer "input buffer"
    u_arbiter/ "output arbiter"
  } {
    if {[string first $pattern /$end] >= 0} {
      return $name
    }
  }
  if {[regexp {u_track_[ab]/} $end]} {
    return "track other"
  }
  if {$pair_end || $top eq "rch_pair"} {
    return [expr {[string match sclk* $clock] ? "EB write side and glue" : "EB read side and glue"}]
  }
  return "top other"
}

# one search over every endpoint, read at once, since the next search invalidates the paths
set ends [sta::find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
foreach path_end $ends {
  set end [get_full_name [$path_end pin]]
  set start [get_full_name [get_property $path_end startpoint]]
  set gate 0
  set inst [[$path_end pin] instance]
  if {$inst ne "NULL" && [$inst liberty_cell] ne "NULL"} {
    set gate [string match sg13g2_*lgcp_* [sta::LibertyCell_name [$inst liberty_cell]]]
  }
  set clock [$path_end target_clk]
  set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  set class [path_class $start $end [$path_end check_role] $gate $clock]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![info exists worst($class)]} {
    set worst($class) [list $slack $start $end $clock [sta::time_sta_ui [$path_end clk_skew]] \
      [sta::time_sta_ui [$path_end target_clk_delay]]]
    set failing($class) 0
    set count($class) 0
  }
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
  }
}

set report [open $out/$report_name.txt w]
set line_format "%-26s %9s %8s %8s  %-6s %7s %7s  %s"
foreach handle [list stdout $report] {
  puts $handle [format $line_format class worst_ns failing ends clock skew capture "start -> end"]
}
foreach class [lsort -command {apply {{a b} {
  expr {[lindex $::worst($a) 0] < [lindex $::worst($b) 0] ? -1 : 1}
}}} [array names worst]] {
  lassign $worst($class) slack start end clock skew capture
  set line [format $line_format $class [format %.3f $slack] $failing($class) $count($class) $clock \
    [format %.3f $skew] [format %.3f $capture] "$start -> $end"]
  puts $line
  puts $report $line
}
close $report

# the worst path of each class in full
set unreported {}
sta::redirect_file_begin $out/${report_name}_paths.txt
foreach class [lsort [array names worst]] {
  lassign $worst($class) slack start end
  puts "class $class"
  set through [expr {[port_name $start] ? "-from" : "-through"}]
  if {[catch {report_checks -path_delay $delay $through [pin_or_port $start] -to [pin_or_port $end] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3} message]} {
    puts "no path report: $message"
    lappend unreported $class
  }
}
sta::redirect_file_end
if {[llength $unreported]} {
  puts "FAIL classes $mode $corner: no path report for [join $unreported {, }]"
  exit 1
}
puts "PASS classes $mode $corner: [llength $ends] endpoints in [array size worst] classes"
