# each memory flush with its edge, on the row and track grid; one site in from an east edge, since
# place_macro may move a memory by part of a track to align its pins
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

foreach place $macro_places {
  lassign $place master_name edge position orientation
  set master [[ord::get_db] findMaster $master_name]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [switch $position {
    west { expr {$core_left} }
    center { expr {($core_left + $core_right - $width) / 2} }
    east { expr {$core_right - $width - 0.48} }
  }]
  set y [switch $edge {
    north { expr {$core_top - $height} }
    south { expr {$core_bottom} }
  }]
  set x [expr {floor($x / 0.48) * 0.48}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
    }
  }
}
