source flow/platform.tcl
source flow/rch_top.tcl
sta::set_thread_count 2

# the netlists carry built clock trees, which the port budgets in the constraints follow
set ::clock_tree_built 1

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the commands' report text, with errors passed on
proc capture {name body} {
  upvar 1 $name text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $result
}

proc readable {file} {
  if {![file readable $file]} {
    error "missing file $file"
  }
  return $file
}

# cell and memory libraries of one corner
# the partition's timing view is left unread to make each u_pairN link to the partition's netlist
proc read_libraries {corner} {
  global cell_lib macros block_macros
  read_liberty [readable $cell_lib($corner)]
  foreach master [concat $macros $block_macros] {
    read_liberty [readable [sram_view lib $master $corner]]
  }
}

# a link that makes a black box, warns or leaves a partition as a leaf is an error
proc link_netlists {top netlists} {
  foreach netlist $netlists {
    read_verilog [readable $netlist]
  }
  capture messages {
    link_design -no_black_boxes $top
  }
  if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
    error "link: $line"
  }
}

proc link_flat {} {
  global hard_blocks
  link_netlists rch_top [list [setting TOP_NETLIST build/rch_top/final.v] [setting PAIR_NETLIST build/rch_pair/final.v]]
  set partitions [get_cells -quiet -filter "ref_name == [lindex $hard_blocks 0]" *]
  if {[llength $partitions] != 4} {
    error "link: [llength $partitions] partitions instead of 4"
  }
  foreach inst $partitions {
    if {[sta::Instance_is_leaf $inst]} {
      error "link: [get_full_name $inst] is a leaf cell, not the partition's netlist"
    }
  }
  return [lmap inst $partitions {get_full_name $inst}]
}

# the top's SPEF and a copy of the partition's for each instance are joined into one flat file,
# because read_spef -path leaves every net through a partition pin partly unannotated
# "none" skips a level that is not extracted yet
proc read_flat_parasitics {corner partitions} {
  set top_spef [setting TOP_SPEF build/rch_top/final_$corner.spef]
  set pair_spef [setting PAIR_SPEF build/rch_pair/final_$corner.spef]
  if {$top_spef eq "none"} {
    if {$pair_spef ne "none"} {
      foreach path $partitions {
        read_spef -path $path [readable $pair_spef]
      }
    }
    return
  }
  set blocks {}
  if {$pair_spef ne "none"} {
    foreach path $partitions {
      lappend blocks $path=[readable $pair_spef]
    }
  }

  # the joined file is kept for the next session while its inputs stay the same
  set flat [setting OUT build/checks]/flat_$corner.spef
  set arguments [list $top_spef {*}$blocks]
  set current [expr {[file exists $flat] && [file exists $flat.inputs]}]
  if {$current} {
    set handle [open $flat.inputs]
    set current [expr {[read -nonewline $handle] eq $arguments}]
    close $handle
  }
  foreach input [list [readable $top_spef] scripts/merge_spef.py {*}[lmap block $blocks {lindex [split $block =] 1}]] {
    if {$current && [file mtime $input] >= [file mtime $flat]} {
      set current 0
    }
  }
  if {!$current} {
    file delete $flat.inputs
    exec python3 scripts/merge_spef.py {*}$arguments $flat.partial
    file rename -force $flat.partial $flat
    set handle [open $flat.inputs w]
    puts $handle $arguments
    close $handle
  }
  capture messages {
    read_spef $flat
  }
  if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
    error "parasitics: $line"
  }
}

# asynchronous pins of a cell, the ends of its recovery checks
proc async_ports {cell} {
  global async_memo
  if {![info exists async_memo($cell)]} {
    set ports {}
    foreach arcs [sta::LibertyCell_timing_arc_sets $cell] {
      if {[sta::TimingArcSet_role $arcs] eq "recovery"} {
        lappend ports [sta::LibertyPort_name [sta::TimingArcSet_to $arcs]]
      }
    }
    set async_memo($cell) [lsort -unique $ports]
  }
  return $async_memo($cell)
}

# drivers without parasitics, leaving out those whose net has no load
proc unannotated_drivers {} {
  capture messages {
    report_parasitic_annotation -report_unannotated
  }
  set drivers {}
  set counted 0
  foreach line [split $messages \n] {
    if {[regexp {^Found (\d+) } $line -> count]} {
      incr counted $count
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend drivers $name
      continue
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $pins finish
    if {$loads} {
      lappend drivers $name
    }
  }
  return [list $counted $drivers]
}

# libraries, both levels linked, the top's constraints with the partitions' crossings, and parasitics
proc load_flat_timing {corner} {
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
}
