set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_balance.tcl

# sign-off's three corners, the typical one for the memories' tighter slew limit there, each on a copy
# of the extracted routes scaled as sign-off scales the kit's nominal extraction (1.12 and 0.88), the
# slow and typical copies by the design margin on top
set corners {slow typ fast}
set input $env(INPUT)
load_stage $build/$input.odb
set cap_scale(slow) [expr {1.12 * (1 + $design_margin / 100.0)}]
set cap_scale(typ) [expr {1 + $design_margin / 100.0}]
set cap_scale(fast) 0.88
foreach corner $corners {
  exec python3 flow/scale_spef.py $build/$input.spef $build/${input}_$corner.spef $cap_scale($corner)
  read_spef -corner $corner $build/${input}_$corner.spef
}
unset_case_analysis [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]

# Liberty's slew limits, as sign-off judges them: the flow's tighter data limit has served placement
# and global routing, and a port buffer's route to the partitions cannot meet it here
set_max_transition 1000 [current_design]

# the second round leaves a database that meets setup, hold and the limits as it is
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco round %s on %s: setup %.3f ns, hold %.3f ns, %d nets over a limit" $env(ROUND) $input \
  $setup $hold [electrical_violations]]
if {$env(ROUND) > 1 && $setup >= 0 && $hold >= 0 && [electrical_violations] == 0 && [clocks_within $clock_skew_target]} {
  write_db $build/$env(OUTPUT).odb
  exit
}

# where every cell stood, so that the nets of moved and new cells are routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# clock trees on the routed database: in the first round, delay buffers that make a side late come out
# and registers leave trunk nets
set rewired {}
if {$env(ROUND) == 1} {
  set rewired [concat [balance_block_clocks] [move_trunk_sinks]]
}

# capacitance and slew on the scaled routes: repair_design sizes a net on wire-load estimates, since
# no net that it makes has extracted routes, and on the first full pass it left long nets over their
# limits; so each net that the scaled routes put over a limit first gets a strong buffer beside its
# driver, which then drives the long wire
proc buffer_violating_nets {report {strong_buffer sg13g2_buf_8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
  set file [open $report]
  set nets {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line - name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "electrical: $name is a port, left to its port buffer"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 43 "$name is over its limit and on no net"
    }
    dict set nets [$net getName] [list $net [get_full_name [get_nets -of_objects $pin]]]
  }
  close $file
  set count 0
  dict for {name entry} $nets {
    lassign $entry net sta_name
    if {[$net getSigType] ne "SIGNAL"} {
      puts "electrical: $name is not a signal net, left as it is"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "electrical: $name is driven by a port, left to its port buffer"
      continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $strong_buffer -net $sta_name -location [list $x $y] \
      -buffer_name eco_drive -net_name eco_drive_net

    # the driver keeps the net's name, which sign-off's crossing list knows a register's output by
    set driver_net [$driver getNet]
    if {[$driver_net getName] ne $name} {
      foreach pin [$driver_net getITerms] {
        if {[string match *eco_drive* [[$pin getInst] getName]] && [[[$pin getInst] getMaster] getName] eq $strong_buffer} {
          set load_net [[[$pin getInst] findITerm X] getNet]
          set inner [$driver_net getName]
          $load_net rename ${inner}_swap
          $driver_net rename $name
          $load_net rename $inner
        }
      }
    }
    incr count
  }
  puts "electrical: a $strong_buffer beside the driver of $count nets"
}
# the cells from each output back through buffers to its driver. Area recovery leaves them alone, since
# the top's budgets for the partition's outputs are tighter than the partition's own: sized down, u_pair0's
# scan_out[2] in speed grade 150 left its pin 4.404 ns after the clock and missed the top's by 0.286 ns
proc output_drivers {} {
  set kept {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    set net [$port getNet]
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      lappend kept $driver
      if {![string match sg13g2_buf* [[$driver getMaster] getName]] && ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
        break
      }
      set net NULL
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set net [$pin getNet]
        }
      }
    }
  }
  return [lsort -unique $kept]
}

# then hold, kept from eating the setup margin, and setup by sizing alone. repair_design is left out
# here: it judges the nets that it makes on wire-load estimates, and a buffer that it added on the
# second full top drove a 1.6 mm route at 436 fF against 300. A hold repair that was free to break
# setup put four delay cells on a cross-group path of the top, which then missed by 0.476 ns
remove_fillers
global_route -start_incremental

# clock nets that the survey found over the fanout limit or the slew target, split where global routing
# sees the new nets
if {$env(ROUND) == 1} {
  set survey [open $build/reports/clock_split.txt]
  foreach line [split [string trim [read $survey]] "\n"] {
    if {$line ne ""} {
      lappend rewired {*}[split_clock_net [$block findNet [lindex [split $line " "] 0]]]
    }
  }
  close $survey
}

# in the second round, on the first one's extraction, what is still early is delayed into the skew
# window; the chains' nets are made here, where global routing sees them (made before, the top's were
# left without guides and unrouted)
if {$env(ROUND) > 1} {
  lappend rewired {*}[pad_clock_trees $clock_skew_target]
  puts "skew estimated after the chains, their new nets unextracted:"
  clocks_within $clock_skew_target
}
buffer_violating_nets $build/reports/eco_electrical_$env(ROUND).txt
if {$env(ROUND) == 1 && [info exists eco_area_recovery]} {
  set kept [output_drivers]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  repair_timing -recover_power $eco_area_recovery -setup_margin $setup_margin
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  puts "area recovery: [llength $kept] cells that drive outputs kept"
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_last_gasp
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rewired {
  dict set touched [$net getName] $net
}
puts "rerouting [dict size $touched] nets"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_$env(ROUND).rpt

filler_placement $fill_cells
check_placement
global_connect
set_routing_layers -signal $routing_layers
detailed_route -output_drc $build/reports/eco_drc_$env(ROUND).rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set repairs 0
while {[check_antennas -report_file $build/reports/eco_antennas_$env(ROUND).txt] && $repairs < 3} {
  remove_fillers
  repair_antennas [lindex $antenna_diode 0] -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/eco_drc_$env(ROUND).rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr repairs
}
if {![design_is_routed]} {
  utl::error FLW 32 "unrouted nets remain after the ECO"
}
global_connect
write_db $build/$env(OUTPUT).odb
