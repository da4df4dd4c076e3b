source flow/load.tcl
source flow/queries.tcl

read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design $top
read_constraints

# die, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]

# synthesis buffers; timing repair after placement sizes the nets again
remove_buffers

# scan enable to every scan flop; the chains are stitched by location after placement
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} {
    continue
  }
  set pin [$inst findITerm SCE]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend tie_cells [[$driver getInst] getName]
  }
  $pin disconnect
  $pin connect $scan_enable
}
# by name: an object's handle holds its address, and sorting handles ordered the removals, and so the
# database's reuse of their slots, differently from one run to the next
foreach name [lsort -unique $tie_cells] {
  set inst [$block findInst $name]
  set net [[$inst findITerm [lindex $tielo 1]] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# one tie cell for each load
foreach tie [list $tielo $tiehi] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# macros and keep-outs
source flow/${top}_macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, by edge in the order of the data flow
set die [$block getDieArea]
array set edge_side {west left east right north top south bottom}
set placed_ports {}
foreach group $pin_groups {
  lassign $group edge span patterns
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports $pattern] {
      lappend matches [get_name $port]
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  lassign $span kind low high
  if {$edge in {west east}} {
    set length [ord::dbu_to_microns [$die dy]]
  } else {
    set length [ord::dbu_to_microns [$die dx]]
  }
  switch $kind {
    fraction {
      set low [expr {$low * $length}]
      set high [expr {$high * $length}]
    }
    level {
      lassign [pins_reached $low $edge] low high
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge_side($edge):[format %.2f $low]-[format %.2f $high] -group -order
  lappend placed_ports {*}$names
}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed_ports} {
    utl::error FLW 1 "port [get_name $port] belongs to no pin group"
  }
}
place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical) -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $build/2_floorplan.odb
