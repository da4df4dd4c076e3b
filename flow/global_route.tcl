set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/6_cts.odb
unset_case_analysis [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]

# the abstract carries no antenna values, so a diode beside each input guards the wire that the level
# above brings to its buffer
set diode [[ord::get_db] findMaster [lindex $antenna_diode 0]]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set load [lindex [$net getITerms] 0]
  set inst [odb::dbInst_create $block $diode port_diode_[$net getId]]
  [$inst findITerm [lindex $antenna_diode 1]] connect $net
  lassign [[$load getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
source flow/block_diodes.tcl
global_connect
detailed_placement
check_placement -verbose

set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# slew and timing on the routed estimate; each repair moves cells, so the moved nets are routed again
estimate_parasitics -global_routing
repair_design -cap_margin $design_margin -slew_margin $design_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
if {[info exists useful_skew_steps]} {
  global_route -start_incremental
  source flow/useful_skew.tcl
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_useful_skew.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

repair_antennas [lindex $antenna_diode 0] -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.txt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
write_db $build/7_global_route.odb
