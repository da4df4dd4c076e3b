source flow/platform.tcl
source $env(SETTINGS)
source flow/queries.tcl
read_db $env(DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
set notes {}
set opens {}

proc fail {text} {
  lappend ::failures $text
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# the routed segments of a net: layer and end points, from the wire's encoding
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lappend segments [list [[$decoder getLayer] getName] {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $segments
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box wanted} [list die $die $die_area core $core $core_area] {
  set found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach a $found b $wanted {
    if {abs($a - $b) > 0.005} {
      fail "$name is {$found}, the settings give {$wanted}"
      break
    }
  }
}

# utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_square_microns [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_square_microns}]
if {[info exists utilization_target]} {
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%%, the target is %.1f%% within %.1f" $utilization $utilization_target $utilization_tolerance]
  }
} else {
  lappend notes [format "utilization %.1f%% has no target at this level" $utilization]
}

# keep-out: no cell, row or Metal1 to Metal5 shape inside it
if {[info exists keepout]} {
  lassign [lmap value $keepout {ord::microns_to_dbu $value}] x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      fail "keep-out: instance [$inst getName] lies in it"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      fail "keep-out: row [$row getName] runs through it"
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer $keepout_layers {
    if {$layer ni $blocked} {
      fail "keep-out: no routing blockage on $layer"
    }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $keepout_layers && [overlaps $box $x1 $y1 $x2 $y2]} {
          fail "keep-out: [$net getName] has a [[$box getTechLayer] getName] shape in it"
        }
      }
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer sx1 sy1 sx2 sy2
      if {$layer in $keepout_layers && [expr {min($sx1, $sx2)}] <= $x2 && [expr {max($sx1, $sx2)}] >= $x1 &&
          [expr {min($sy1, $sy2)}] <= $y2 && [expr {max($sy1, $sy2)}] >= $y1} {
        fail "keep-out: [$net getName] is routed through it on $layer"
        break
      }
    }
  }
}

# pins on their edges, in order, inside their spans, on the pin layers
array set edge_of_side {west xMin east xMax south yMin north yMax}
foreach group $pin_groups {
  lassign $group edge span patterns
  set previous -1
  foreach pattern $patterns {
    set terms {}
    foreach term [$block getBTerms] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] [$term getName]]} {
        lappend terms [list [$term getName] $term]
      }
    }
    if {![llength $terms]} {
      fail "pins: $pattern matches no port"
    }
    foreach pair [lsort -dictionary -index 0 $terms] {
      lassign $pair name term
      set box [[lindex [$term getBPins] 0] getBBox]
      set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {$layer ni [list $pin_layer(horizontal) $pin_layer(vertical)]} {
        fail "pins: $name is on $layer"
      }
      if {[$box $edge_of_side($edge)] != [$die $edge_of_side($edge)]} {
        fail "pins: $name is not on the $edge edge"
        continue
      }
      if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {$position < $previous} {
        fail "pins: $name is out of order on the $edge edge"
      }
      set previous $position
      lassign $span kind low high
      if {$kind eq "fraction"} {
        set length [expr {$edge in {west east} ? [$die dy] : [$die dx]}]
        set low [expr {$low * $length}]
        set high [expr {$high * $length}]
      } elseif {$kind eq "microns"} {
        set low [ord::microns_to_dbu $low]
        set high [ord::microns_to_dbu $high]
      } else {
        lassign [lmap value [pins_reached $low $edge] {ord::microns_to_dbu $value}] low high
      }
      if {$position < $low || $position > $high} {
        fail "pins: $name at [microns $position] is outside its span on the $edge edge"
      }
    }
  }
}

# supply pins on the grid's pin layers only
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $pin_layers} {
        fail "supply: [$term getName] has a pin on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# macros: orientation and place
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set orientation [$inst getOrient]
  lassign [$inst getOrigin] x y
  if {[info exists macro_places]} {
    set wanted ""
    foreach place $macro_places {
      if {[lindex $place 0] eq $master} {
        set wanted [lindex $place 3]
      }
    }
  } elseif {$master in $hard_blocks} {
    set group [group_of_partition $inst]
    set wanted $pair_orientation
    set box [$inst getBBox]
    if {abs([ord::dbu_to_microns $x] - $pair_x($group)) > 0.005 || abs([ord::dbu_to_microns $y] - $pair_y($group)) > 0.005} {
      fail "macros: [$inst getName] is at ([microns $x], [microns $y]), not at its place in the column"
    }
  } else {
    # after repair, buffers on the memory's inputs can lead the trace to another partition first, so
    # the group comes from the instance's name where it holds one
    if {![regexp {^u_group(\d)\.} [$inst getName] -> group]} {
      set group [group_of_memory $inst]
    }
    set wanted $sram_orientation($group)
  }
  if {$orientation ne $wanted} {
    fail "macros: [$inst getName] is $orientation, the settings give $wanted"
  }
}

# channels between partitions that face each other, measured on the placed instances: two outlines face
# across a gap where their spans overlap along it and no third partition stands in between
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $hard_blocks} {
    lappend partitions $inst
  }
}
set channels {}
foreach first $partitions {
  foreach second $partitions {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    foreach axis {y x} {
      if {$axis eq "y"} {
        set low [expr {max([$a xMin], [$b xMin])}]
        set high [expr {min([$a xMax], [$b xMax])}]
        set gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
        set gap_low [expr {min([$a yMax], [$b yMax])}]
      } else {
        set low [expr {max([$a yMin], [$b yMin])}]
        set high [expr {min([$a yMax], [$b yMax])}]
        set gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
        set gap_low [expr {min([$a xMax], [$b xMax])}]
      }
      if {$high <= $low || $gap < 0} {
        continue
      }
      set blocked 0
      foreach other $partitions {
        if {$other eq $first || $other eq $second} {
          continue
        }
        set c [$other getBBox]
        if {$axis eq "y"} {
          set inside [expr {[$c xMin] < $high && [$c xMax] > $low && [$c yMin] < $gap_low + $gap && [$c yMax] > $gap_low}]
        } else {
          set inside [expr {[$c yMin] < $high && [$c yMax] > $low && [$c xMin] < $gap_low + $gap && [$c xMax] > $gap_low}]
        }
        if {$inside} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set width [ord::dbu_to_microns $gap]
      set along [expr {$axis eq "y" ? "x" : "y"}]
      lappend channels [format "channel %s to %s: %.2f um across %s, facing over %s %s to %s" [$first getName] \
        [$second getName] $width $axis $along [microns $low] [microns $high]]
      if {$width > 50.0} {
        fail [format "macros: the channel between %s and %s is %.2f um, over 50" [$first getName] [$second getName] $width]
      }
    }
  }
}
if {[llength $partitions] > 1 && ![llength $channels]} {
  fail "macros: no two partitions face each other, so no channel was measured"
}

# keep-out gaps
if {[info exists pair_x]} {
  if {$pair_x(0) < [lindex $keepout 2] + $keepout_gap - 0.005} {
    fail "macros: u_pair0 is less than $keepout_gap um east of the keep-out"
  }
  if {$pair_y(1) < [lindex $keepout 3] + $keepout_strip - 0.005} {
    fail "macros: u_pair1 starts less than $keepout_strip um above the keep-out"
  }
}

# track datapaths: bounding box and median of each track and of each unit in it, and each listed
# median inside its region of the core, give or take the tolerance
if {[info exists ::env(DATAPATH)] && $::env(DATAPATH) ne ""} {
  source $::env(DATAPATH)
}
set tracks {}
if {[info exists datapath_regions]} {
  set tracks [lsort -unique [lmap region $datapath_regions {lindex [split [lindex $region 0] /] 0}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set path [split [$inst getName] /]
  set track [lindex $path 0]
  if {[llength $path] < 2 || ![string match u_track_* $track]} {
    continue
  }
  if {$track ni $tracks} {
    set unlisted($track) 1
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set scopes [list $track]
  if {[llength $path] > 2} {
    lappend scopes $track/[lindex $path 1]
  }
  foreach scope $scopes {
    lappend xs($scope) $x
    lappend ys($scope) $y
    if {![info exists extent($scope)]} {
      set extent($scope) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $extent($scope) x1 y1 x2 y2
    set extent($scope) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
foreach track [array names unlisted] {
  fail "datapath: $track has cells but no region in the settings"
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

set datapath_rows {}
foreach scope [lsort [array names xs]] {
  set center($scope) [list [median $xs($scope)] [median $ys($scope)]]
  lappend datapath_rows [format "%-24s %6d  %8.1f %7.1f %8.1f %7.1f  %8.1f %7.1f" $scope [llength $xs($scope)] \
    {*}[lmap value $extent($scope) {ord::dbu_to_microns $value}] {*}$center($scope)]
}
if {[info exists datapath_regions]} {
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set core_width [ord::dbu_to_microns [$core dx]]
  set core_height [ord::dbu_to_microns [$core dy]]
  foreach region $datapath_regions {
    lassign $region scope fractions
    if {![info exists center($scope)]} {
      fail "datapath: no cells in $scope"
      continue
    }
    lassign $fractions west south east north
    lassign $center($scope) x y
    set west [expr {$core_x + $west * $core_width}]
    set east [expr {$core_x + $east * $core_width}]
    set south [expr {$core_y + $south * $core_height}]
    set north [expr {$core_y + $north * $core_height}]
    set outside [expr {max($west - $x, $x - $east, $south - $y, $y - $north, 0.0)}]
    if {$outside > $datapath_tolerance} {
      set text [format "datapath: %s has its median at (%.1f, %.1f), %.1f um outside (%.1f, %.1f) to (%.1f, %.1f)" \
        $scope $x $y $outside $west $south $east $north]
      set listed [lsearch -index 0 -exact [expr {[info exists datapath_open] ? $datapath_open : {}}] $scope]
      if {$listed >= 0} {
        lappend opens "$text, listed open: [lindex $datapath_open $listed 1]"
      } else {
        fail $text
      }
    }
  }
} elseif {[llength [array names unlisted]] == 0} {
  lappend notes "no track datapath at this level"
}

# routing layers: no signal pin or wire outside them, no supply shape above the pin layers
lassign [split $routing_layers -] lowest highest
set lowest [[$tech findLayer $lowest] getRoutingLevel]
set highest [[$tech findLayer $highest] getRoutingLevel]
set top_supply [tcl::mathfunc::max {*}[lmap layer $pin_layers {[$tech findLayer $layer] getRoutingLevel}]]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_supply} {
          fail "layers: [$net getName] has a supply shape on [[$box getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      continue
    }
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $highest} {
      fail "layers: [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# scan: ports, scan flops, enables, and the chains once they are stitched
foreach port {scan_en scan_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    fail "scan: no port $port"
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "scan: no port $port"
    }
  }
}
if {[$block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} {
  fail "scan: more than $scan_chains chains"
}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $scan_flop_cell} {
    # repair may size a scan flop up to its stronger twin
    if {[string match sg13g2_*df* $master] && $master ne "sg13g2_sdfrbp_2"} {
      fail "scan: [$inst getName] is a $master, not a scan flop"
      continue
    }
    if {$master ne "sg13g2_sdfrbp_2"} {
      continue
    }
  }
  incr scan_flops
  set chain_source [driver_beyond_buffers [[$inst findITerm SCD] getNet]]
  if {$chain_source eq "NULL" || [$chain_source getInst] ne $inst} {
    incr stitched
  }
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    fail "scan: [$inst getName]/SCE is not driven from scan_en"
  }
}
if {$stitched == 0} {
  lappend notes "$scan_flops scan flops, chains not stitched yet"
} elseif {$stitched < $scan_flops} {
  fail "scan: [expr {$scan_flops - $stitched}] of $scan_flops scan flops are in no chain"
}

puts [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_square_microns]
if {[llength $datapath_rows]} {
  puts [format "%-24s %6s  %8s %7s %8s %7s  %8s %7s" datapath cells west south east north median_x median_y]
  foreach row $datapath_rows {
    puts $row
  }
}
foreach channel $channels {
  puts $channel
}
foreach note $notes {
  puts "note: $note"
}
foreach open $opens {
  puts "OPEN $open"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS floorplan and scan targets of $top[expr {[llength $opens] ? ", [llength $opens] listed open" : ""}]"
