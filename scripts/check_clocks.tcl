source scripts/flat_load.tcl
set out [setting OUT build/checks]
set scope [setting SCOPE table]
file mkdir $out
set corners {slow fast}
set insertion_limit 5.1
set skew_limit 0.6
set domains(flat) {sclk0 sclk1 sclk2 sclk3 cclk rclk}
set domains(pair) {sclk cclk rclk}

# clock pins of a cell's timing checks with their active edge, leaving out a clock gate, which
# passes its clock on
proc cell_sinks {cell} {
  global sink_pins clock_gates
  if {[info exists sink_pins($cell)]} {
    return $sink_pins($cell)
  }
  set checked {}
  set passing {}
  foreach arcs [sta::LibertyCell_timing_arc_sets $cell] {
    set from [sta::LibertyPort_name [sta::TimingArcSet_from $arcs]]
    switch [sta::TimingArcSet_role $arcs] {
      setup {
        foreach arc [$arcs timing_arcs] {
          dict set checked $from [$arc from_edge_name]
        }
      }
      combinational {
        lappend passing $from
      }
    }
  }
  set sinks {}
  dict for {port edge} $checked {
    if {$port ni $passing} {
      lappend sinks $port $edge
    } else {
      set clock_gates($cell) 1
    }
  }
  set sink_pins($cell) $sinks
  return $sinks
}

proc behind_gate {path} {
  global clock_gates
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    cell_sinks $cell
    if {[info exists clock_gates($cell)]} {
      return 1
    }
  }
  return 0
}

# insertion delay of every clocked sink, from the clock's port, grouped by clock
proc measure {scope corner} {
  global out domains
  set file $out/clocks_${scope}_$corner.rows
  set rows [open $file.partial w]
  sta::find_timing 1
  set unclocked 0
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set inst [$instances next]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      error "[get_full_name $inst] has no library cell"
    }
    foreach {port edge} [cell_sinks $cell] {
      set pin [$inst find_pin $port]
      if {$pin eq "NULL" || [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {![llength $clocks]} {
        incr unclocked
        continue
      }
      if {[llength $clocks] > 1} {
        error "[get_full_name $pin] is reached by [llength $clocks] clocks"
      }
      set vertex [lindex [sta::Pin_vertices $pin] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL"} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set delay [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
      set domain [get_name [lindex $clocks 0]]
      lappend insertion($domain) [list $delay [get_full_name $pin]]
      if {![behind_gate $path]} {
        lappend ungated($domain) [list $delay [get_full_name $pin]]
      }
    }
  }
  $instances finish

  foreach domain $domains($scope) {
    if {![info exists insertion($domain)]} {
      puts $rows [list $scope $corner $domain 0]
      continue
    }
    set sorted [lsort -real -index 0 $insertion($domain)]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    puts $rows [list $scope $corner $domain [llength $sorted] $early $late $early_pin $late_pin]
    if {[info exists ungated($domain)] && [llength $ungated($domain)] < [llength $sorted]} {
      set sorted [lsort -real -index 0 $ungated($domain)]
      lassign [lindex $sorted 0] early early_pin
      lassign [lindex $sorted end] late late_pin
      puts $rows [list $scope $corner $domain.ungated [llength $sorted] $early $late $early_pin $late_pin]
    }
  }
  puts $rows [list $scope $corner unclocked $unclocked]
  close $rows
  file rename -force $file.partial $file
}

# one session measures one scope at one corner
if {$scope ne "table"} {
  set corner [setting CORNER slow]
  set ::env(MODE) func
  if {[catch {
    read_libraries $corner
    if {$scope eq "flat"} {
      set partitions [link_flat]
      read_sdc [readable [setting TOP_SDC constraints/rch_top.sdc]]
      set_propagated_clock [all_clocks]
      read_flat_parasitics $corner $partitions
    } else {
      link_netlists rch_pair [list [setting PAIR_NETLIST build/rch_pair/final.v]]
      read_sdc [readable [setting PAIR_SDC constraints/rch_pair.sdc]]
      set_propagated_clock [all_clocks]
      set spef [setting PAIR_SPEF build/rch_pair/final_$corner.spef]
      if {$spef ne "none"} {
        read_spef [readable $spef]
      }
    }
    measure $scope $corner
  } message]} {
    puts "FAIL clocks $scope $corner: $message"
    exit 1
  }
  exit 0
}

# the table of both scopes at both corners
set failures {}
puts [format "%-5s %-5s %-8s %7s %9s %9s %7s  %-7s %s" scope corner domain sinks early_ns late_ns skew_ns verdict "latest sink"]
foreach scope {flat pair} {
  foreach corner $corners {
    set file $out/clocks_${scope}_$corner.rows
    if {![file readable $file]} {
      lappend failures "$scope $corner: no measurement ($file)"
      continue
    }
    set seen {}
    set handle [open $file]
    while {[gets $handle row] >= 0} {
      lassign $row - - domain count early late early_pin late_pin
      if {$domain eq "unclocked"} {
        if {$count} {
          puts "  $scope $corner: $count sinks reached by no clock"
        }
        continue
      }
      if {[string match *.ungated $domain]} {
        puts [format "%-5s %-5s %-8s %7d %9.3f %9.3f %7s  %-7s %s" "" "" " ungated" $count $early $late - "" $late_pin]
        continue
      }
      lappend seen $domain
      if {!$count} {
        puts [format "%-5s %-5s %-8s %7d %9s %9s %7s  %-7s" $scope $corner $domain 0 - - - FAIL]
        lappend failures "$scope $corner $domain: no sinks"
        continue
      }
      set skew [expr {$late - $early}]
      set verdict pass
      if {$late > $insertion_limit} {
        set verdict FAIL
        lappend failures [format "%s %s %s: insertion %.3f ns over %.1f ns at %s" $scope $corner $domain $late $insertion_limit $late_pin]
      }
      if {$skew > $skew_limit} {
        set verdict FAIL
        lappend failures [format "%s %s %s: skew %.3f ns over %.1f ns, %s to %s" $scope $corner $domain $skew $skew_limit $early_pin $late_pin]
      }
      puts [format "%-5s %-5s %-8s %7d %9.3f %9.3f %7.3f  %-7s %s" $scope $corner $domain $count $early $late $skew $verdict $late_pin]
    }
    close $handle
    foreach domain $domains($scope) {
      if {$domain ni $seen} {
        lappend failures "$scope $corner $domain: missing from $file"
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL clocks $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clocks: insertion within $insertion_limit ns and skew within $skew_limit ns in every domain"
