# The tree builder balances a partition's clock pin against the top's own registers on placement
# estimates, which take the long wires to the partitions' pins as far slower than the router makes
# them, and it strings delay buffers on the side that it takes to be early. On the first full top the
# ring registers stood 0.5 to 0.7 ns after the partitions' registers once routed (flat check). Here,
# on the extracted routes, the range of arrivals is taken per clock, a partition's registers counted
# at its pin plus the insertion delay of its slow timing view, and the tree builder's delay buffers
# on the late side are taken out while that narrows the range by 20 ps or more. The second round of the
# change then delays what is still early (pad_clock_trees).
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
  }
  return $rewired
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
      } elseif {[$inst findITerm X] ne "NULL" && ![string match skew_* [$inst getName]]} {
        incr buffers
      }
    }
    # a useful-skew chain (flow/useful_skew.tcl) is no trunk, and its register's net takes no other sink
    if {[llength $sinks] == 0 || [string match skew_* [$net getName]]} {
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

# Skew by design. On the extracted routes, every sink of a clock (a register or memory clock pin, and at
# the top each partition clock pin, whose registers stand at the pin's arrival plus the minimum to
# maximum insertion delay of the partition's timing view) is timed at the slow and the fast corner. At
# each corner the clock's latest sink sets a window: every sink is to arrive within clock_skew_target
# of it. From the clock's root down, a buffer or inverter of the tree, or a sink, whose whole subtree is
# early and fits into both windows once delayed gets a chain of buffers ahead of its clock input, as
# many as its place in the slow window asks; a subtree too wide to fit is opened and its branches taken
# one by one. Clock gates are never delayed, only their branches. The target sits below sign-off's
# 0.6 ns by what the change from this estimate to the final extraction has been seen to move a range
# (the clocking section of the specification).
proc tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_*lgcp_* $name]}]
}

proc delayable_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc tree_input {inst} {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

# a pin's rising arrival at the slow and at the fast corner, from the arrivals of every corner loaded
proc corner_arrivals {name} {
  # the property brings the timing up to date after an edit; the iterator alone does not
  sta_arrival $name
  set vertex [lindex [sta::Pin_vertices [get_pins $name]] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    lappend arrivals [sta::time_sta_ui [[$paths next] arrival]]
  }
  $paths finish
  if {![llength $arrivals]} {
    utl::error FLW 46 "no clock arrival at $name"
  }
  return [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
}

# the buffers of a useful-skew chain ahead of a sink
proc intended_steps {pin} {
  set count 0
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match skew_* [[$driver getInst] getName]]} {
      break
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

# the sinks of each clock: clock -> list of {key pin {slow early, late} {fast early, late}}
proc clock_tree_sinks {} {
  global hard_blocks clock_pad_step
  set block [ord::get_db_block]
  set views {}
  foreach name $hard_blocks {
    foreach corner {slow fast} {
      dict set views $name $corner [view_insertion [block_view lib $name $corner]]
    }
  }
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [tree_cell [$pin getInst]]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      set port [[$pin getMTerm] getName]
      set full [$inst getName]/$port
      set delays {slow {min 0.0 max 0.0} fast {min 0.0 max 0.0}}
      if {[$master isBlock]} {
        if {![dict exists $views [$master getName] slow $port]} {
          continue
        }
        foreach corner {slow fast} {
          set view [dict get $views [$master getName] $corner]
          if {![dict exists $view $port min] || ![dict exists $view $port max]} {
            utl::error FLW 45 "$full: the $corner timing view gives no minimum and maximum insertion delay"
          }
          dict set delays $corner [dict get $view $port]
        }
      } elseif {![get_property [get_pins $full] is_register_clock]} {
        continue
      }
      set clocks [pin_clocks $full]
      if {[llength $clocks] != 1} {
        continue
      }
      # a register made late on purpose (flow/useful_skew.tcl) counts at its arrival without its chain
      set intended [intended_steps $pin]
      set ranges {}
      foreach corner {slow fast} arrival [corner_arrivals $full] {
        set arrival [expr {$arrival - $intended * [dict get $clock_pad_step $corner]}]
        lappend ranges [list [expr {$arrival + [dict get $delays $corner min]}] [expr {$arrival + [dict get $delays $corner max]}]]
      }
      dict lappend sinks [lindex $clocks 0] [list $full $pin {*}$ranges]
    }
  }
  return $sinks
}

proc widen {a b} {
  lassign $a a_low a_high
  lassign $b b_low b_high
  return [list [expr {min($a_low, $b_low)}] [expr {max($a_high, $b_high)}]]
}

# one clock's tree above its sinks: node -> parent ("" at a root), node -> children, node -> ranges of
# its subtree at slow and fast, node -> the clock input to delay it at; a node is a tree cell's name or
# a sink's key
proc clock_tree_nodes {members} {
  set parent {}
  set children {}
  set range {}
  set handle {}
  foreach member $members {
    lassign $member key pin slow fast
    dict set range $key [list $slow $fast]
    dict set handle $key $pin
    set node $key
    set input $pin
    while {1} {
      set net [$input getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
        dict set parent $node ""
        break
      }
      set name [[$driver getInst] getName]
      dict set parent $node $name
      dict lappend children $name $node
      if {[dict exists $range $name]} {
        # the rest of the way up is known: widen it
        for {set up $name} {$up ne ""} {set up [dict get $parent $up]} {
          lassign [dict get $range $up] up_slow up_fast
          dict set range $up [list [widen $up_slow $slow] [widen $up_fast $fast]]
        }
        break
      }
      dict set range $name [list $slow $fast]
      set input [tree_input [$driver getInst]]
      dict set handle $name $input
      set node $name
    }
  }
  return [list $parent $children $range $handle]
}

# a chain of buffers ahead of an input pin, standing at the pin's cell, or beside the pin of a partition;
# returns the nets made or rewired
proc delay_chain {pin count master prefix} {
  set block [ord::get_db_block]
  if {[[[$pin getInst] getMaster] isBlock]} {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[$pin getInst] getLocation] x y
  }
  set input [$pin getNet]
  set made [list $input]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $net
    lappend made $net
  }
  return $made
}

# the range of each clock at slow and fast, as {clock slow_range fast_range}
proc clock_ranges {sinks} {
  set result {}
  dict for {clock members} $sinks {
    set slow [lindex $members 0 2]
    set fast [lindex $members 0 3]
    foreach member $members {
      set slow [widen $slow [lindex $member 2]]
      set fast [widen $fast [lindex $member 3]]
    }
    lappend result [list $clock $slow $fast]
  }
  return $result
}

proc clocks_within {target} {
  set within 1
  foreach entry [clock_ranges [clock_tree_sinks]] {
    lassign $entry clock slow fast
    set widths [list [expr {[lindex $slow 1] - [lindex $slow 0]}] [expr {[lindex $fast 1] - [lindex $fast 0]}]]
    puts [format "skew %s: %.3f ns at slow, %.3f ns at fast" $clock {*}$widths]
    if {[tcl::mathfunc::max {*}$widths] > $target} {
      set within 0
    }
  }
  return $within
}

proc subtree_sinks {node children} {
  if {![dict exists $children $node]} {
    return 1
  }
  set count 0
  foreach child [dict get $children $node] {
    incr count [subtree_sinks $child $children]
  }
  return $count
}

proc pad_clock_trees {target} {
  global clock_pad_buffer clock_pad_step
  set master [[ord::get_db] findMaster $clock_pad_buffer]
  set made {}
  set sinks [clock_tree_sinks]
  foreach entry [clock_ranges $sinks] {
    lassign $entry clock slow fast
    lassign [clock_tree_nodes [dict get $sinks $clock]] parent children range handle
    set latest(slow) [lindex $slow 1]
    set latest(fast) [lindex $fast 1]
    puts [format "pad %s: %d sinks, %.3f to %.3f ns at slow (range %.3f), %.3f to %.3f ns at fast (range %.3f)" \
      $clock [llength [dict get $sinks $clock]] {*}$slow [expr {[lindex $slow 1] - [lindex $slow 0]}] \
      {*}$fast [expr {[lindex $fast 1] - [lindex $fast 0]}]]
    set queue {}
    dict for {node up} $parent {
      if {$up eq ""} {
        lappend queue $node
      }
    }
    set chains 0
    set buffers 0
    while {[llength $queue]} {
      set node [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set fits 1
      set wanted 0
      foreach corner {slow fast} subtree [dict get $range $node] {
        lassign $subtree low high
        set step [dict get $clock_pad_step $corner]
        set need($corner) [expr {max(0.0, $latest($corner) - $target - $low) / $step}]
        set room($corner) [expr {($latest($corner) - $high) / $step}]
      }
      if {$need(slow) <= 0 && $need(fast) <= 0} {
        continue
      }
      # in steps: at least what either corner needs, at most what either has room for, aiming at the
      # middle of the slow corner's span
      set low_count [expr {int(ceil(max($need(slow), $need(fast)) - 0.25))}]
      set high_count [expr {int(floor(min($room(slow), $room(fast))))}]
      set count [expr {min($high_count, max($low_count, int(round(($need(slow) + $room(slow)) / 2.0))))}]
      set delayable [expr {[dict exists $children $node] ? [delayable_cell [[dict get $handle $node] getInst]] : 1}]
      if {$delayable && $count >= 1 && $count >= $low_count} {
        set prefix delaypad_[regsub -all {[^A-Za-z0-9]} $node _]
        lappend made {*}[delay_chain [dict get $handle $node] $count $master $prefix]
        puts [format "pad %s: %d ahead of %s, %s (%d sinks) at %.3f to %.3f ns" $clock $count \
          [expr {[dict exists $children $node] ? "tree cell" : "sink"}] $node [subtree_sinks $node $children] \
          {*}[lindex [dict get $range $node] 0]]
        incr chains
        incr buffers $count
      } elseif {[dict exists $children $node]} {
        lappend queue {*}[dict get $children $node]
      } else {
        puts [format "pad %s: %s at %.3f to %.3f ns (slow) cannot be brought into the window" $clock $node \
          {*}[lindex [dict get $range $node] 0]]
      }
    }
    puts "pad $clock: $buffers buffers of $clock_pad_buffer in $chains chains"
  }
  return $made
}
