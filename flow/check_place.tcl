source flow/load.tcl
source flow/queries.tcl
read_db $env(DATABASE)
read_timing_views
set failures {}
set block [ord::get_db_block]

# constraints that match nothing
tee -variable messages -quiet {read_constraints}
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "$env(MODE) constraints: $line"
  }
}

# endpoints that no constraint reaches; before the chains are stitched, the scan outputs have no source
set stitched 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    set chain_source [driver_beyond_buffers [[$inst findITerm SCD] getNet]]
    if {$chain_source eq "NULL" || [$chain_source getInst] ne $inst} {
      incr stitched
    }
  }
}
tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
foreach line [split $messages \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {unconstrained endpoints?\.$} $line] || (!$stitched && [string match scan_out* $line])} {
    continue
  }
  lappend failures "$env(MODE) check_setup: $line"
}
if {[regexp {There (is|are) (\d+) unconstrained} $messages -> - count] && $stitched} {
  lappend failures "$env(MODE) check_setup: $count unconstrained endpoints"
}

# macros: placed, fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name $box
}

# supplies: every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {tee -variable messages -quiet "check_power_grid -net $net"}]} {
    lappend failures "supply: $net does not reach every supply pin"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $env(MODE): constraints, endpoints, macros and supplies"
