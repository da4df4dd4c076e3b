source flow/load.tcl
read_db $build/2_floorplan.odb

# supplies, with the memories' array supply on the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
foreach {layer width pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing [expr {$pitch / 2 - $width}]
}
foreach {lower upper} $core_connects {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# memories: their supply pins run upright on Metal4, so Metal5 straps cross them
foreach master $macros {
  define_pdn_grid -macro -name $master -cells $master -voltage_domains CORE -halo $macro_halo
  add_pdn_stripe -grid $master -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset [expr {$macro_strap_pitch / 4}]
  add_pdn_connect -grid $master -layers [list Metal4 $macro_strap_layer]
  add_pdn_connect -grid $master -layers [list $macro_strap_layer [lindex $core_straps 0]]
}

# hardened blocks join the top's straps at their own supply pins
foreach name $hard_blocks {
  define_pdn_grid -macro -name $name -cells $name -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid $name -layers $block_connect
}

pdngen
write_db $build/3_pdn.odb
