source flow/load.tcl
source flow/queries.tcl
read_db $build/4_global_place.odb
set block [ord::get_db_block]

# the clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_root {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# the clock roots and ports that reach a flop's data pin through logic; a synchronizer's first stage
# sees another domain, an asynchronous port or a constant there
proc data_sources {inst} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  set sources {}
  while {[llength $frontier] && [dict size $seen] < 2000} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      lappend sources port:[$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isBlock]} {
      lappend sources macro
    } elseif {[$source findITerm CLK] ne "NULL"} {
      lappend sources clock:[clock_root [$source findITerm CLK]]
    } elseif {[string match sg13g2_tie* [$master getName]]} {
      lappend sources constant
    } else {
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal]} {
          lappend frontier [$pin getNet]
        }
      }
    }
  }
  return [lsort -unique $sources]
}

# serpentine order: bands across the shorter side, alternate direction along the longer
proc serpentine {insts} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set across [expr {$width < $height ? 1 : 2}]
  set along [expr {3 - $across}]
  set low [expr {$across == 1 ? [tcl::mathfunc::min {*}$xs] : [tcl::mathfunc::min {*}$ys]}]
  set short [expr {min($width, $height)}]
  set long [expr {max($width, $height)}]
  set bands [expr {max(1, int(round(sqrt([llength $insts] * double($short) / $long))))}]
  set band_size [expr {double($short) / $bands + 1}]
  set keyed {}
  foreach point $points {
    set band [expr {int(([lindex $point $across] - $low) / $band_size)}]
    set position [lindex $point $along]
    if {$band % 2} {
      set position [expr {-$position}]
    }
    lappend keyed [list [lindex $point 0] $band $position]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

proc place_near {inst pin} {
  set box [$pin getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {name input output near} {
  global block scan_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_near $inst $near
  return $inst
}

# a chain that ends on a synchronizer's first stage, or on a flop that loads a memory's output, ends
# instead on the last flop that does neither; the memories are unwritten after power-on
proc end_on_clean_flop {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    set sources [data_sources $inst]
    set clock [clock_root [$inst findITerm CLK]]
    set foreign 0
    foreach source $sources {
      if {$source ne "clock:$clock"} {
        set foreign 1
      }
    }
    if {!$foreign} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  utl::error FLW 11 "every flop of a chain is a synchronizer's first stage"
}

# head: the net that feeds the chain; the loads that it fed move to the chain's last output
proc stitch {chain head} {
  set moved {}
  foreach pin [$head getITerms] {
    if {[$pin isInputSignal]} {
      lappend moved $pin
    }
  }
  set net $head
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }
  foreach pin $moved {
    $pin disconnect
    $pin connect $net
  }
  return $net
}

# flops by domain
set scan_buffer sg13g2_buf_2
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
dict for {root insts} $domains {
  puts "domain $root: [llength $insts] scan flops"
}

# chains: the flops of each domain split by location into segments, each of which heads a chain
proc split_by_x {insts count} {
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
  set parts {}
  set size [expr {double([llength $sorted]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $sorted [expr {int(round($part * $size))}] [expr {int(round(($part + 1) * $size)) - 1}]]
  }
  return $parts
}
proc split_by_y {insts count} {
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $insts]
  set parts {}
  set size [expr {double([llength $sorted]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $sorted [expr {int(round($part * $size))}] [expr {int(round(($part + 1) * $size)) - 1}]]
  }
  return $parts
}

set segments {}
if {$top eq "rch_pair"} {
  # 0 to 3 sample, 4 core, 5 ring, each from scan_in[c] to scan_out[c]
  set chain 0
  foreach part [split_by_x [dict get $domains smp_clk] 4] {
    dict set segments $chain $part
    incr chain
  }
  dict set segments 4 [dict get $domains core_clk]
  dict set segments 5 [dict get $domains ring_clk]
  if {[dict size $domains] != 3} {
    utl::error FLW 12 "scan flops on clocks other than smp_clk, core_clk and ring_clk: [dict keys $domains]"
  }
} else {
  # the top's own segments head chains 16 and 17 (core, south and north halves) and 18 (ring)
  lassign [split_by_y [dict get $domains core_clk] 2] south north
  dict set segments 16 $south
  dict set segments 17 $north
  dict set segments 18 [dict get $domains ring_clk]
  if {[dict size $domains] != 2} {
    utl::error FLW 12 "scan flops on clocks other than core_clk and ring_clk: [dict keys $domains]"
  }
}

set listing [open $build/reports/scan_chains.txt w]
dict for {chain insts} $segments {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set order [end_on_clean_flop [serpentine $insts]]

  if {$top eq "rch_pair"} {
    # a buffer at each end; the scan outputs leave their tie cell
    set tie_net [$output getNet]
    $output disconnect
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $output connect $port_net
    set head [odb::dbNet_create $block scan_in_$chain\_buffered]
    new_buffer scan_in_buffer_$chain [$input getNet] $head $input
    set tail [stitch $order $head]
    new_buffer scan_out_buffer_$chain $tail $port_net $output
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    # the port's buffered net feeds the first partition of the chain; the segment goes between
    set buffer [[lindex [[$input getNet] getITerms] 0] getInst]
    set head [[$buffer findITerm X] getNet]
    stitch $order $head
  }
  puts $listing "chain $chain length [llength $order] clock [clock_root [[lindex $order 0] findITerm CLK]]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  puts "chain $chain: [llength $order] flops"
}
close $listing

global_connect
write_db $build/4_scan.odb
