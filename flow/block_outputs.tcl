# A partition's output that runs to a far port drives the whole wire from its own pin, and its timing
# view then gives a clock-to-output delay far beyond the one at a short load (4.031 ns against 3.767 at
# u_pair0's scan_out[2] in speed grade 150), which repair cannot change at a block's pin. A buffer at the
# pin takes the wire off it; detailed placement moves the buffer to the nearest free site.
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

      # nets that end at a port, directly or behind the port's buffer
      set far 0
      lassign [pin_centre $pin] px py
      set ends [$net getBTerms]
      foreach load [$net getITerms] {
        if {$load eq $pin} {
          continue
        }
        set output [[$load getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
          lappend ends $load
        }
      }
      foreach end $ends {
        if {[string match *dbBTerm* $end]} {
          set box [$end getBBox]
          set ex [expr {([$box xMin] + [$box xMax]) / 2}]
          set ey [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lassign [pin_centre $end] ex ey
        }
        if {abs($ex - $px) + abs($ey - $py) > $reach * $dbu} {
          set far 1
        }
      }
      if {!$far} {
        continue
      }

      set name [$inst getName]/[[$pin getMTerm] getName]
      set base blkout_[$inst getName]_[regsub -all {[^A-Za-z0-9_]} [[$pin getMTerm] getName] _]
      set buffer [odb::dbInst_create $block $buffer_master $base]
      set feed [odb::dbNet_create $block ${base}_net]
      $pin disconnect
      $pin connect $feed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $buffer setLocation $px $py
      $buffer setPlacementStatus PLACED
      puts [format "block output %s: buffered at (%.1f, %.1f)" $name [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
      incr made
    }
  }
  return $made
}
