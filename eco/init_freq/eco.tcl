set ::clock_tree_built 1
source flow/load.tcl
package require json
set prefix eco_init_freq

# the released partition
load_stage $env(START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# where every cell stood, so that only new cells are placed and fill alone gives way
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# the patch's ports and the partition's nets that they join: the frequency field of the state store's
# load word (bits 32 to 47) is cut between its driver and its loads
proc design_net {name} {
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    utl::error FLW 60 "no single net $name in the partition"
  }
  return [sta::sta_to_db_net $nets]
}
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  utl::error FLW 61 "[$net getName] has no driver"
}
set ports {}
for {set bit 0} {$bit < 16} {incr bit} {
  set field [design_net "state_load_data\[[expr {32 + $bit}]\]"]
  set driver [driver_of $field]
  set wrapped [odb::dbNet_create $block "${prefix}_wrapped\[$bit\]"]
  $driver disconnect
  $driver connect $wrapped
  dict set ports "wrapped_field\[$bit\]" $wrapped
  dict set ports "load_field\[$bit\]" $field
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set ports "init_freq\[$bit\]" [design_net "init_freq\[$bit\]"]
}
dict set ports restore_from_slot [design_net restore_from_slot]
for {set bit 0} {$bit < 2} {incr bit} {
  dict set ports "state_load_select\[$bit\]" [design_net "state_load_select\[$bit\]"]
}

# the patch's cells and nets from its synthesis
set module [dict get [json::json2dict [read [open $env(PATCH)]]] modules rch_init_step_saturate]
set bit_nets {}
dict for {name port} [dict get $module ports] {
  foreach bit [dict get $port bits] {
    set key [expr {[llength [dict get $port bits]] > 1 ? "$name\[[lsearch [dict get $port bits] $bit]\]" : $name}]
    if {![dict exists $ports $key]} {
      utl::error FLW 62 "patch port $key has no net in the partition"
    }
    dict set bit_nets $bit [dict get $ports $key]
  }
}
set new_cells {}
set index 0
foreach {cell_name cell} [dict get $module cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    utl::error FLW 63 "no cell [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master "${prefix}_$index"]
  incr index
  lappend new_cells $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block "${prefix}_net$bit"]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
}

# each new cell starts at the centre of the pins that it joins, the loads' and drivers' first and
# then, for cells joined only to new ones, their neighbours'
proc pin_centre {inst placed} {
  set points {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lassign [$other getAvgXY] - x y
        lappend points [list $x $y]
      }
    }
  }
  if {$points eq {}} {
    return {}
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list [expr {int($x)}] [expr {int($y)}]]
}
set placed $before
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set centre [pin_centre $inst $placed]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}

# a net of the partition that the patch loads beyond Liberty's fanout limit is split: a buffer takes the
# patch's pins and the existing loads nearest to them, so that no net of the start gains a load
regexp {default_max_fanout\s*:\s*([0-9]+)} [read [open $cell_lib(slow)]] - max_fanout
set patch_pins {}
foreach inst $new_cells {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      dict lappend patch_pins [[$pin getNet] getName] $pin
    }
  }
}
dict for {name pins} $patch_pins {
  set net [$block findNet $name]
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set others [lmap pin $loads {expr {[lsearch -exact $pins $pin] < 0 ? $pin : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] - x y
  set nearest [lsort -integer -index 0 [lmap pin $others {
    lassign [$pin getAvgXY] - pin_x pin_y
    list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] $pin
  }]]
  set behind [lmap entry [lrange $nearest 0 [expr {[llength $loads] - [llength $pins] - $max_fanout}]] {lindex $entry 1}]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "${prefix}_$index"]
  incr index
  lappend new_cells $buffer
  set split [odb::dbNet_create $block "${prefix}_split_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split
  foreach pin [concat $pins $behind] {
    $pin disconnect
    $pin connect $split
  }
  $buffer setLocation {*}[pin_centre $buffer $placed]
  $buffer setPlacementStatus PLACED
  puts "patch: $name split, [llength $pins] patch pins and [llength $behind] loads behind [$buffer getName]"
}
puts "patch: [llength $new_cells] cells added"
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 64 "[$inst getName] has no placed neighbour"
  }
}

# legalised into free rows with every other cell locked, so that no cell of the start moves
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 65 "$moved cells of the start moved"
}
set list [open $env(ECO_BUILD)/patch_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set line [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts $list $line
  puts "patch: $line"
}
close $list
write_db $env(ECO_BUILD)/eco_place.odb

# only the nets of the new cells are routed again
set touched {}
foreach inst $new_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set list [open $env(ECO_BUILD)/touched_nets.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
puts "patch: [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $env(ECO_BUILD)/congestion.rpt
filler_placement $fill_cells
check_placement
global_connect
write_db $env(ECO_BUILD)/eco_global_route.odb

set_routing_layers -signal $routing_layers
detailed_route -output_drc $env(ECO_BUILD)/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set repairs 0
while {[check_antennas -report_file $env(ECO_BUILD)/antennas.txt] && $repairs < 3} {
  remove_fillers
  repair_antennas [lindex $antenna_diode 0] -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $env(ECO_BUILD)/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr repairs
}
if {![design_is_routed]} {
  utl::error FLW 66 "unrouted nets remain after the patch"
}
global_connect
write_db $env(ECO_BUILD)/9_eco.odb
