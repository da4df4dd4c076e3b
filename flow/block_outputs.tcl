# A partition's output that runs to a far port drives the whole wire from its own pin once repair has
# taken out the buffers near it, and its timing view then gives a clock-to-output delay far beyond the one
# at a short load (4.031 ns against 3.767 at u_pair0's scan_out[2] in speed grade 150), which repair cannot
# change at a block's pin. A buffer at the pin, kept from repair, takes the wire off it; detailed placement
# moves it to the nearest free site.

# the ports that a net reaches, directly or through buffers
proc net_ports {net depth} {
  set ports [$net getBTerms]
  if {$depth == 0} {
    return $ports
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend ports {*}[net_ports [$output getNet] [expr {$depth - 1}]]
    }
  }
  return $ports
}

proc buffer_block_outputs {master reach} {
  global hard_blocks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  set made 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![$pin isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set ports [net_ports $net 8]
      if {[llength $ports] == 0} {
        continue
      }

      # the farthest port that the pin reaches
      lassign [pin_centre $pin] px py
      set farthest 0
      foreach port $ports {
        set box [$port getBBox]
        set ex [expr {([$box xMin] + [$box xMax]) / 2}]
        set ey [expr {([$box yMin] + [$box yMax]) / 2}]
        set farthest [expr {max($farthest, abs($ex - $px) + abs($ey - $py))}]
      }
      set name [$inst getName]/[[$pin getMTerm] getName]
      if {$farthest <= $reach * $dbu} {
        continue
      }

      set base blkout_[$inst getName]_[regsub -all {[^A-Za-z0-9_]} [[$pin getMTerm] getName] _]
      set buffer [odb::dbInst_create $block $buffer_master $base]
      set feed [odb::dbNet_create $block ${base}_net]
      $pin disconnect
      $pin connect $feed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $buffer setLocation $px $py
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      puts [format "block output %s: %.0f um to its farthest port, buffered at (%.1f, %.1f)" $name \
        [expr {double($farthest) / $dbu}] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
      incr made
    }
  }
  puts "block outputs buffered: $made"
  return $made
}
