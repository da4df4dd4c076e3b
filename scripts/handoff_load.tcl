source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)

proc readable {file} {
  if {![file readable $file]} {
    error "missing file $file"
  }
  return $file
}

# the level's hand-off netlist with one corner's libraries, the partition by its hand-off views
proc load_netlist {netlist spef} {
  global tech_lef cell_lef cell_lib macros hard_blocks top corner handoff
  read_lef [readable $tech_lef]
  read_lef [readable $cell_lef]
  foreach master $macros {
    read_lef [readable [sram_view lef $master]]
  }
  foreach name $hard_blocks {
    read_lef [readable $handoff/$name/$name.lef]
  }
  read_liberty [readable $cell_lib($corner)]
  foreach master $macros {
    read_liberty [readable [sram_view lib $master $corner]]
  }
  foreach name $hard_blocks {
    read_liberty [readable $handoff/$name/${name}_$corner.lib]
  }
  read_verilog [readable $netlist]
  link_design $top
  read_spef [readable $spef]
}

# worst setup and hold slack of every path group, and of the paths from input ports and to output
# ports by their capture clock, since the port delays time those; one search each, because a search
# from a set of pins times the design again
proc write_slacks {file} {
  set rows [open $file.partial w]
  foreach {check delay} {setup max hold min} {
    foreach group [lsort [sta::path_group_names]] {
      set ends [sta::find_timing_paths -path_group [list $group] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        puts $rows [list $group $check all [format %.4f [sta::time_sta_ui [$end slack]]] [get_full_name [[$end path] pin]]]
      }
    }
    foreach {scope through} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
      set worst {}
      foreach end [find_timing_paths {*}$through -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [expr {[$end target_clk] eq "NULL" ? "unclocked" : [get_name [$end target_clk]]}]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $slack [get_full_name [[$end path] pin]]]
        }
      }
      dict for {clock found} $worst {
        puts $rows [list $clock $check $scope [format %.4f [lindex $found 0]] [lindex $found 1]]
      }
    }
  }
  close $rows
  file rename -force $file.partial $file
}
