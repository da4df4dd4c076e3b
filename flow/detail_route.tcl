set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/7_global_route.odb
if {![grt::have_routes]} {
  utl::error FLW 21 "no global routes in $build/7_global_route.odb"
}

# fill before detailed routing, so that the router sees it; decaps break the Metal1 rules
filler_placement $fill_cells
check_placement
global_connect

set_routing_layers -signal $routing_layers
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set repairs 0
while {[check_antennas -report_file $build/reports/route_antennas.txt] && $repairs < 3} {
  remove_fillers
  repair_antennas [lindex $antenna_diode 0] -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr repairs
}
if {![design_is_routed]} {
  utl::error FLW 22 "unrouted nets remain"
}
global_connect
write_db $build/8_route.odb
