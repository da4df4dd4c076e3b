# The tree builder balances a partition's clock pin against the top's own registers on placement
# estimates, which take the long wires to the partitions' pins as far slower than the router makes
# them, and it strings delay buffers on the side that it takes to be early. On the first full top the
# ring registers stood 0.5 to 0.7 ns after the partitions' registers once routed (flat check). Here,
# on the extracted routes, the range of arrivals is taken per clock, a partition's registers counted
# at its pin plus the insertion delay of its slow timing view, and the tree builder's delay buffers
# on the late side are taken out while that narrows the range by 20 ps or more. Where none can be, the
# early groups get delay instead (align_clock_groups).
proc view_insertion {lib_file} {
  set insertion {}
  set pin ""
  set kind ""
  set file [open $lib_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line - name]} {
      set pin $name
      set kind ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line - which]} {
      set kind $which
    } elseif {$kind ne "" && [regexp {values\("([-0-9.eE+]+)"\)} $line - value]} {
      dict set insertion $pin $kind $value
      set kind ""
    }
  }
  close $file
  return $insertion
}

proc clock_driver {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstOutput]
}

# the buffers between a sink pin and its clock root, nearest the sink first
proc clock_ancestors {pin} {
  set chain {}
  for {set depth 0} {$depth < 128} {incr depth} {
    set driver [clock_driver $pin]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
      break
    }
  }
  return $chain
}

proc pin_clocks {name} {
  set names {}
  foreach clock [get_property [get_pins $name] clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

proc sta_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach pin [$out_net getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $in_net
}

# returns the nets that now drive the loads of the buffers taken out
proc balance_block_clocks {} {
  global hard_blocks scan_flop_cell
  set block [ord::get_db_block]
  set rewired {}
  if {[llength $hard_blocks] == 0} {
    return $rewired
  }
  set sinks {}
  foreach name $hard_blocks {
    set insertion [view_insertion [block_view lib $name slow]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $name} {
        continue
      }
      dict for {pin_name delays} $insertion {
        if {![dict exists $delays min] || ![dict exists $delays max]} {
          utl::error FLW 42 "$name/$pin_name: the timing view gives no minimum and maximum insertion delay"
        }
        set pin [$inst findITerm $pin_name]
        set full [$inst getName]/$pin_name
        set clocks [pin_clocks $full]
        if {[llength $clocks] != 1} {
          continue
        }
        set arrival [sta_arrival $full]
        dict lappend sinks [lindex $clocks 0] [list block $pin \
          [expr {$arrival + [dict get $delays min]}] [expr {$arrival + [dict get $delays max]}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [[$inst getMaster] getName] ne $scan_flop_cell} {
      continue
    }
    set full [$inst getName]/CLK
    set clocks [pin_clocks $full]
    if {[llength $clocks] == 1 && [dict exists $sinks [lindex $clocks 0]]} {
      set arrival [sta_arrival $full]
      dict lappend sinks [lindex $clocks 0] [list register $pin $arrival $arrival]
    }
  }
  dict for {clock members} $sinks {
    set range(block) {}
    set range(register) {}
    set ancestors(block) {}
    set ancestors(register) {}
    set count(block) 0
    set count(register) 0
    foreach member $members {
      lassign $member side pin early late
      lappend range($side) $early $late
      incr count($side)
      foreach inst [clock_ancestors $pin] {
        dict incr ancestors($side) [$inst getName]
      }
    }
    if {[llength $range(register)] == 0} {
      puts "balance $clock: no register of the top's own on this clock"
      continue
    }
    foreach side {block register} {
      set low($side) [tcl::mathfunc::min {*}$range($side)]
      set high($side) [tcl::mathfunc::max {*}$range($side)]
    }
    set spread [expr {max($high(block), $high(register)) - min($low(block), $low(register))}]
    puts [format "balance %s: partitions %.3f to %.3f ns, registers %.3f to %.3f ns, range %.3f ns" \
      $clock $low(block) $high(block) $low(register) $high(register) $spread]
    set late [expr {$high(register) + $low(register) > $high(block) + $low(block) ? "register" : "block"}]
    set early [expr {$late eq "register" ? "block" : "register"}]
    # delay buffers that every sink of the late side passes through and none of the early side, so
    # that taking one out moves the whole late side
    set removable {}
    dict for {name passes} $ancestors($late) {
      if {[string match delaybuf_* $name] && $passes == $count($late) && ![dict exists $ancestors($early) $name]} {
        lappend removable [[ord::get_db_block] findInst $name]
      }
    }
    set shift 0.0
    set chosen {}
    foreach inst $removable {
      set step [expr {[sta_arrival [$inst getName]/X] - [sta_arrival [$inst getName]/A]}]
      set next [expr {$shift + $step}]
      set next_spread [expr {max($high($early), $high($late) - $next) - min($low($early), $low($late) - $next)}]
      if {$next_spread > $spread - 0.02} {
        break
      }
      set shift $next
      set spread $next_spread
      lappend chosen $inst
    }
    puts [format "balance %s: %d of %d delay buffers on the %s side taken out, %.3f ns earlier, range %.3f ns" \
      $clock [llength $chosen] [llength $removable] $late $shift $spread]
    foreach inst $chosen {
      lappend rewired [bypass_buffer $inst]
    }
    if {[llength $chosen] == 0 && $spread > $::skew_limit - 0.05} {
      lappend rewired {*}[align_clock_groups $clock $members]
    }
  }
  return $rewired
}

# Where no delay buffer can be taken out and the range still comes within 50 ps of the 0.6 ns skew
# limit, the clock's groups are aligned by adding delay: the top's own registers form one group and each
# partition pin one more, and every group but the latest gets buffers of the tree's root kind until its
# centre meets the latest group's centre. They go ahead of the first buffer that all of the group passes
# and no other group does, or, for a partition pin without one, beside the pin. On run third_pass's rebuild
# the top's ring registers stood at 2.04 to 2.11 ns and the partitions' at 2.32 to 2.69 (flat check),
# with nothing to take out. Returns the nets made or rewired.
set skew_limit 0.6
proc align_clock_groups {clock members} {
  global clock_buffers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]

  # a step is the median delay of the tree builder's delay buffers on this clock, each with its wire to
  # the next, as timed on the extracted routes (the first of a chain also carries its input's slew)
  set steps {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_*_$clock [$inst getName]]} {
      lappend steps [expr {[sta_arrival [$inst getName]/X] - [sta_arrival [$inst getName]/A]}]
    }
  }
  set steps [lsort -real $steps]
  set step [expr {[llength $steps] ? [lindex $steps [expr {[llength $steps] / 2}]] : 0.1}]

  set groups {}
  foreach member $members {
    lassign $member side pin early late
    set key [expr {$side eq "register" ? "registers" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
    dict lappend groups $key $member
  }
  set centre {}
  set ancestors {}
  dict for {key list} $groups {
    set values {}
    foreach member $list {
      lassign $member side pin early late
      lappend values $early $late
      foreach inst [clock_ancestors $pin] {
        dict set ancestors $key [$inst getName] [expr {[dict exists $ancestors $key [$inst getName]] ? [dict get $ancestors $key [$inst getName]] + 1 : 1}]
      }
    }
    dict set centre $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  set target [tcl::mathfunc::max {*}[dict values $centre]]
  set made {}
  dict for {key list} $groups {
    set count [expr {int(round(([dict get $centre $key] - $target) / -$step))}]
    if {$count <= 0} {
      continue
    }
    # the group's own first buffer, else the partition pin itself
    set first NULL
    set first_arrival 1e9
    dict for {name passes} [expr {[dict exists $ancestors $key] ? [dict get $ancestors $key] : {}}] {
      if {$passes != [llength $list]} {
        continue
      }
      set shared 0
      dict for {other names} $ancestors {
        if {$other ne $key && [dict exists $names $name]} {
          set shared 1
        }
      }
      if {!$shared && [sta_arrival $name/A] < $first_arrival} {
        set first [$block findInst $name]
        set first_arrival [sta_arrival $name/A]
      }
    }
    if {$first ne "NULL"} {
      set pin [$first findITerm A]
      set location [$first getLocation]
    } elseif {[llength $list] == 1} {
      set pin [lindex $list 0 1]
      set box [$pin getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      puts "balance $clock: $key has no buffer of its own, left as it is"
      continue
    }
    set input [$pin getNet]
    lappend made $input
    for {set index 0} {$index < $count} {incr index} {
      set name delayalign_[regsub -all {[^A-Za-z0-9]} $key _]_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $net
      $pin connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set input $net
      lappend made $net
    }
    puts [format "balance %s: %s at %.3f ns gets %d buffers of %.3f ns %s, towards %.3f ns" $clock $key \
      [dict get $centre $key] $count $step [expr {$first ne "NULL" ? "ahead of [$first getName]" : "beside the pin"}] $target]
  }
  return $made
}

# The tree builder leaves a few registers on trunk nets, which also drive clock buffers and run hundreds
# of microns, so their clock pins see twice the slew of a leaf (187 ps against the 150 ps allowed at the
# typical corner on the first routed top). Each such register moves to the nearest leaf net of the same
# root that has room under the fanout limit of 8.
proc move_trunk_sinks {} {
  global scan_flop_cell
  set leaves {}
  set trunk_sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set sinks {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$inst getMaster] getName] eq $scan_flop_cell} {
        lappend sinks $pin
      } elseif {[$inst findITerm X] ne "NULL"} {
        incr buffers
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    if {$buffers > 0} {
      lappend trunk_sinks {*}$sinks
    } else {
      set root [[lindex [clock_ancestors [lindex $sinks 0]] end] getName]
      dict lappend leaves $root $net
    }
  }
  set rewired {}
  foreach pin $trunk_sinks {
    set inst [$pin getInst]
    set root [[lindex [clock_ancestors $pin] end] getName]
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 1e18
    foreach leaf [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
      if {[llength [$leaf getITerms]] > 8} {
        continue
      }
      foreach load [$leaf getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        lassign [[$load getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf
        }
      }
    }
    if {$best eq "NULL"} {
      puts "trunk sink [$inst getName] left on [[$pin getNet] getName]: no leaf with room"
      continue
    }
    set trunk [$pin getNet]
    $pin disconnect
    $pin connect $best
    puts "trunk sink [$inst getName] moved from [$trunk getName] to [$best getName]"
    lappend rewired $trunk $best
  }
  return $rewired
}

# A clock net whose loads exceed the fanout limit, or whose farthest sink sees more than the slew target
# at the typical corner, is split: its loads, taken in order along the longer side of their spread, go
# to groups of at most eight, each behind a new buffer of the driver's kind at the group's centre. Every
# load of the net then passes one more buffer, so the net's sinks stay balanced among themselves. On the
# third top, a ring leaf spread over 1 mm gave 198 ps at the typical corner against 150, and a tree
# builder root drove 16 buffers.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  set loads {}
  foreach pin [$net getITerms] {
    if {$pin eq $driver || [[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lassign [[$pin getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {max(2, int(ceil([llength $loads] / 8.0)))}]
  set size [expr {double([llength $loads]) / $groups}]
  set nets [list $net]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {int(round($group * $size))}] [expr {int(round(($group + 1) * $size)) - 1}]]
    set name [$net getName]_split$group
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clksplit_${group}_[$net getId]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach member $members {
      lassign $member pin px py
      $pin disconnect
      $pin connect $branch
      incr x $px
      incr y $py
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend nets $branch
  }
  puts "split clock net [$net getName]: [llength $loads] loads behind $groups buffers"
  return $nets
}
