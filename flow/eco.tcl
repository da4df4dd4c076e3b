set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/8_route.odb
read_spef $build/8_route.spef
unset_case_analysis [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]
report_worst_slack -min

# where every cell stood, so that the nets of moved and new cells are routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# capacitance and slew, then hold, on the extracted routes at both corners with the test controls free;
# the memories' outputs carry a 64 fF limit that the routed estimate underrates
remove_fillers
global_route -start_incremental
repair_design -cap_margin $design_margin -slew_margin $design_margin
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "rerouting [dict size $touched] nets"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

filler_placement $fill_cells
check_placement
global_connect
set_routing_layers -signal $routing_layers
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set repairs 0
while {[check_antennas -report_file $build/reports/eco_antennas.txt] && $repairs < 3} {
  remove_fillers
  repair_antennas [lindex $antenna_diode 0] -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr repairs
}
if {![design_is_routed]} {
  utl::error FLW 32 "unrouted nets remain after the ECO"
}
global_connect
write_db $build/9_eco.odb
