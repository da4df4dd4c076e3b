set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]

# southwest keep-out for the process and temperature monitor: no cells and no Metal1 to Metal5
lassign [lmap value $keepout {ord::microns_to_dbu $value}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# rows start east of the keep-out, so that no Metal1 rail runs through it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y2 || [$box xMin] >= $x2} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set skipped [expr {($x2 - [$box xMin] + $pitch - 1) / $pitch}]
  set start [expr {[$box xMin] + $skipped * $pitch}]
  set name [$row getName]
  set y [$box yMin]
  set orientation [$row getOrient]
  set count [expr {[$row getSiteCount] - $skipped}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orientation HORIZONTAL $count $pitch
}

# partitions, each found by the sample clock that reaches it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} {
    continue
  }
  set group [group_of_partition $inst]
  place_macro -macro_name [$inst getName] -location [list $pair_x($group) $pair_y($group)] -orientation $pair_orientation
  $inst setPlacementStatus FIRM
}

# de-interleave memories at the core's east edge, level with their partition
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  set group [group_of_memory $inst]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  # one site in from the edge, since place_macro may move a memory by part of a track to align its pins
  set x [expr {$site_width * (floor(($core_right - $width) / $site_width) - 1)}]
  switch $group {
    0 { set y [expr {$pair_y(1) + ($pair_height - $sram_gap) / 2 - $height}] }
    1 { set y [expr {$pair_y(1) + ($pair_height + $sram_gap) / 2}] }
    default { set y [expr {$pair_y($group) + ($pair_height - $height) / 2}] }
  }
  set y [expr {$row_height * round($y / $row_height)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation($group)
  $inst setPlacementStatus FIRM
}
