source flow/load.tcl
load_stage $build/3_pdn.odb
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports

# the flow's global placement at another density, or without timing weights
set density $place_density
if {[info exists ::env(VARIANT_DENSITY)] && $::env(VARIANT_DENSITY) ne ""} {
  set density $::env(VARIANT_DENSITY)
}
if {[info exists ::env(VARIANT_TIMING)] && $::env(VARIANT_TIMING) eq "0"} {
  global_placement -routability_driven -density $density
} else {
  global_placement -timing_driven -routability_driven -density $density
}
estimate_parasitics -placement
repair_design
write_db $::env(VARIANT_DATABASE)
