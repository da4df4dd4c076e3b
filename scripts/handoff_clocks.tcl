source scripts/flat_load.tcl
set scope [setting SCOPE flat]
set corner [setting CORNER slow]
set out [setting OUT build/handoff/checks/clocks]
set ::env(MODE) func
file mkdir $out

# the top's constraints drive every input, clocks too, and a driving cell cannot be unset, so the
# clock ports are left out of it while they are read
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set ports [lmap port [lindex $args end] {expr {[get_full_name $port] in $clock_sources ? [continue] : $port}}]
  project_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

# earliest and latest arrival of each clock at its registers' clock pins, counted from an ideal edge
# at the clock's port and without derates, as the timing views count their clock tree paths
if {[catch {
  read_libraries $corner
  set ::env(VIEWS) 1
  if {$scope eq "flat"} {
    set partitions [link_flat]
    read_sdc [readable constraints/rch_top.sdc]
    set_propagated_clock [all_clocks]
    read_flat_parasitics $corner $partitions
  } else {
    link_netlists rch_pair [list [setting PAIR_NETLIST build/rch_pair/final.v]]
    read_sdc [readable constraints/rch_pair.sdc]
    set_propagated_clock [all_clocks]
    read_spef [readable [setting PAIR_SPEF build/rch_pair/final_$corner.spef]]
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  sta::find_timing 1
  set rows [open $out/${scope}_$corner.rows.partial w]
  foreach pin [all_registers -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
          error "no $side $edge arrival at [get_full_name $pin]"
        }
        set delay($side) [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
      }
      # the earliest of the late arrivals gives the skew
      foreach {key value earlier} [list min $delay(min) 1 max $delay(max) 0 skew_from $delay(max) 1] {
        set key $clock,$edge,$key
        if {![info exists extreme($key)] || ($earlier ? $value < $extreme($key) : $value > $extreme($key))} {
          set extreme($key) $value
          set where($key) [get_full_name $pin]
        }
      }
    }
  }
  foreach key [lsort [array names extreme]] {
    lassign [split $key ,] clock edge side
    puts $rows [list $scope $corner $clock $edge $side [format %.4f $extreme($key)] $where($key)]
  }
  close $rows
  file rename -force $out/${scope}_$corner.rows.partial $out/${scope}_$corner.rows
} message]} {
  puts "FAIL clocks $scope $corner: $message"
  exit 1
}
