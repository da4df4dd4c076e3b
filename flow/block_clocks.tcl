# Repeaters on the clock wires to a partition's clock pins. The tree builder ends a partition's branch
# at a buffer of its own choosing and leaves the wire from there to the pin unbuffered. Partitions
# block Metal1 to TopMetal1, so that wire runs round them in the channels. On run third_pass's rebuild
# the ring clock reached its four partition pins over 0.4 to 2.1 mm, at 0.20 to 0.61 ns of slew at the
# slow corner, and the partitions' registers then came 0.05 to 0.16 ns later than their timing view
# says, each by its own amount, so that the flat ring-clock skew was 0.656 ns against 0.6. The core
# clock reaches its pins over up to 0.73 mm at 0.15 ns. A pin farther than block_clock_reach from its
# driver, counted along the path round the partitions, gets a repeater of the tree's root kind every
# block_clock_reach along that path and one beside the pin.
set block_clock_reach 800

# the bounding boxes of the blocks and memories that wires must go round, in database units
proc blocking_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc point_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# the points of a path along its segments, every step units
proc path_points {path step} {
  set points {}
  foreach {from to} [list [lindex $path 0] [lindex $path 1] [lindex $path 1] [lindex $path 2]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set run 0} {$run < $length} {incr run $step} {
      set f [expr {double($run) / $length}]
      lappend points [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
    }
  }
  return $points
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# of the two L-shaped paths from the driver to the pin, the one that crosses fewer blocks
proc channel_path {from to boxes dbu} {
  lassign $from fx fy
  lassign $to tx ty
  set best {}
  set best_blocked -1
  foreach corner [list [list $fx $ty] [list $tx $fy]] {
    set path [list $from $corner $to]
    set blocked 0
    foreach point [path_points $path [expr {20 * $dbu}]] {
      incr blocked [point_blocked {*}$point $boxes]
    }
    if {$best_blocked < 0 || $blocked < $best_blocked} {
      set best $path
      set best_blocked $blocked
    }
  }
  return $best
}

# the point at a distance along a path
proc point_along {path distance} {
  foreach {from to} [list [lindex $path 0] [lindex $path 1] [lindex $path 1] [lindex $path 2]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set f [expr {double($distance) / $length}]
      return [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $path 2]
}

# returns the nets made
proc repeat_block_clocks {} {
  global hard_blocks clock_buffers block_clock_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set boxes [blocking_boxes]
  set made {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$pin isOutputSignal]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set path [channel_path [pin_centre $driver] [pin_centre $pin] $boxes $dbu]
      set length 0
      foreach {from to} [list [lindex $path 0] [lindex $path 1] [lindex $path 1] [lindex $path 2]] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      }
      set name [$inst getName]/[[$pin getMTerm] getName]
      if {$length <= $block_clock_reach * $dbu} {
        puts [format "block clock %s: %.0f um from its driver, left as it is" $name [expr {double($length) / $dbu}]]
        continue
      }
      set stops {}
      for {set distance [expr {$block_clock_reach * $dbu}]} {$distance < $length - 20 * $dbu} {incr distance [expr {$block_clock_reach * $dbu}]} {
        lappend stops [point_along $path $distance]
      }
      lappend stops [lindex $path 2]
      $pin disconnect
      set feed $net
      set index 0
      foreach stop $stops {
        set base blkclk_[$inst getName]_[[$pin getMTerm] getName]_$index
        set buffer [odb::dbInst_create $block $master $base]
        set out [odb::dbNet_create $block ${base}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $out
        $buffer setLocation {*}$stop
        $buffer setPlacementStatus PLACED
        lappend made $out
        set feed $out
        incr index
      }
      $pin connect $feed
      puts [format "block clock %s: %.0f um from its driver, %d repeaters along %s" $name \
        [expr {double($length) / $dbu}] [llength $stops] [lmap point $path {lmap c $point {expr {$c / $dbu}}}]]
    }
  }
  return $made
}
