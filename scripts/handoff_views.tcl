source scripts/handoff_load.tcl
set view $::env(VIEW)
set build build/$level
set out $handoff/$level
set work $handoff/work
file mkdir $out $work

proc highest_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set highest 0
  set name none
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
      set highest [$layer getRoutingLevel]
      set name [$layer getName]
    }
  }
  return $name
}

read_db [readable $build/final.odb]

# abstract, and the cell pins on each port's net for its antenna areas
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $work/$level.abstract.lef
  set rows [open $work/$level.connections w]
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set port_layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set inner [highest_layer $net]
    foreach term [$net getITerms] {
      set mterm [$term getMTerm]
      puts $rows [list [$port getName] [$port getIoType] $port_layer $inner \
        [[$term getInst] getName] [[$mterm getMaster] getName] [$mterm getName] [$mterm getIoType]]
    }
  }
  close $rows
  set lefs [open $work/$level.lefs w]
  puts $lefs [join [concat [list $cell_lef] [lmap master $macros {sram_view lef $master}]] \n]
  close $lefs
  set open_area [open $work/$level.keepout w]
  if {[info exists keepout]} {
    puts $open_area [concat $keepout $keepout_layers]
  }
  close $open_area
  exit
}

# netlists without fill, which has no devices, with and without supply pins
if {$view eq "netlist"} {
  write_verilog -remove_cells $fill_cells $out/$level.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${level}_power.v
  exit
}

# one corner in the session, on that corner's scaled extraction; the clock ports get no driver here,
# because write_timing_model counts it into every arc
define_corners $view
read_liberty -corner $view $cell_lib($view)
foreach master $macros {
  read_liberty -corner $view [sram_view lib $master $view]
}
foreach name $hard_blocks {
  read_liberty -corner $view [readable $handoff/$name/${name}_$view.lib]
}
set ::clock_tree_built 1
set ::env(VIEWS) 1

# the top's constraints drive every input, clocks too, and a driving cell cannot be unset, so the
# clock ports are left out of it while they are read
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set ports [lmap port $ports {expr {[get_full_name $port] in $clock_sources ? [continue] : $port}}]
  project_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc constraints/$level.sdc
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell
read_spef [readable $out/${level}_$view.spef]

# the model stops at a partition's clock pin, so the top's clock tree paths are replaced later by those
# of a flat run of both netlists
set model [expr {[llength $hard_blocks] ? "$work/${level}_$view.model.lib" : "$out/${level}_$view.lib"}]
write_timing_model -library_name ${level}_$view -cell_name $level $model
