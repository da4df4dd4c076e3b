source scripts/handoff_load.tcl
set mode $::env(MODE)
set name ${level}_${mode}_$corner
set netlist $handoff/$level/$level.v
set spef $handoff/$level/${level}_$corner.spef
set sdc $handoff/$level/$name.sdc
set checks $handoff/checks
file mkdir $checks

# the latency of a clock edge at a pin, early or late, as the timer gives it to a reference pin
proc latency {pin_name clock edge side} {
  set pin [get_pins $pin_name]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL"} {
    error "no $side arrival of $clock at $pin_name"
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
}

# a port delay against a reference pin becomes one against the clock: an input's delay counts from the
# pin's latency and an output's until it. The timer takes the late latency for -max and the early one
# for -min on outputs too, not the capture side's, so the same is done here
proc resolve {line} {
  global references
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*)$} $line -> command direction delay rest]} {
    error "unparsed line: $line"
  }
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\] } $rest reference pin]} {
    error "unparsed reference pin: $line"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} {
    error "no clock: $line"
  }
  set edge [expr {[string match "*-clock_fall*" $rest] ? "fall" : "rise"}]
  set rest [string map [list $reference ""] $rest]
  set sides {}
  foreach side {max min} {
    if {[string match "*-$side *" $rest]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
    set rest "-max $rest"
  }
  set lines {}
  foreach side $sides {
    set late [expr {$side eq "max"}]
    set arrival [latency $pin $clock $edge [expr {$late ? "max" : "min"}]]
    dict set references $clock $pin [expr {$late ? "late" : "early"}] $arrival
    if {[llength $sides] == 2 && $side eq "min"} {
      set rest [string map {"-max " "-min "} $rest]
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    lappend lines [format "%s %.4f %s" $command [expr {$delay + $sign * $arrival}] $rest]
  }
  return $lines
}

if {[catch {
  load_netlist $netlist $spef
  set ::clock_tree_built 1
  set ::env(MODE) $mode
  if {$::env(STEP) eq "resolve"} {
    read_sdc [readable constraints/$level.sdc]
    write_slacks $checks/$name.project
    write_sdc -digits 4 $checks/$name.written.sdc
  } else {
    read_sdc [readable $sdc]
    write_slacks $checks/$name.handoff
    exit 0
  }
} message]} {
  puts "FAIL $name: $message"
  exit 1
}

# the written constraints, with every delay against a reference pin resolved
set references {}
set body {}
set handle [open $checks/$name.written.sdc]
while {[gets $handle line] >= 0} {
  if {[regexp {^#|^\s*$} $line]} {
    continue
  }
  if {[string match "*-reference_pin*" $line]} {
    lappend body {*}[resolve $line]
  } else {
    lappend body $line
  }
}
close $handle

set build_files [lmap file [list $level.v ${level}_$corner.spef] {file join $handoff $level $file}]
set out [open $sdc.partial w]
puts $out "# $level, mode $mode, corner $corner, from constraints/$level.sdc on the hand-off netlist and extraction"
puts $out "# taken from $::env(BUILD_ID)"
puts $out "# port delays count from the mean clock arrival at the registers, resolved to these pins and latencies (ns):"
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    set latencies [lmap side {early late} {
      expr {[dict exists $sides $side] ? "$side [format %.4f [dict get $sides $side]]" : "$side -"}
    }]
    puts $out [format "#   %-6s %-40s %s" $clock $pin [join $latencies]]
  }
}
puts $out ""
puts $out [join $body \n]
close $out
file rename -force $sdc.partial $sdc
puts "wrote $sdc with [llength [dict keys $references]] clocks resolved"
