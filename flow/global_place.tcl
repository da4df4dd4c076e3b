source flow/load.tcl
load_stage $build/3_pdn.odb
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# test controls left free, so that port buffering and repair size their nets
unset_case_analysis [get_ports {scan_en scan_mode}]

# a buffer at every port, so that each port has one known driver or load
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design

report_worst_slack -max
report_tns
global_connect
write_db $build/4_global_place.odb
