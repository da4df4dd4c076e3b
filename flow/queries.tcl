# the group of a partition, from the sample clock port that reaches it
proc group_of_partition {inst} {
  set port [lindex [[[$inst findITerm smp_clk] getNet] getBTerms] 0]
  regexp {^s(\d)_clk$} [$port getName] -> group
  return $group
}

# the partition whose elastic-buffer words reach a memory's write data first
proc group_of_memory {inst} {
  global hard_blocks
  set frontier {}
  foreach pin [$inst getITerms] {
    if {[string match A_DIN* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend frontier [$pin getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] getName] in $hard_blocks} {
        return [group_of_partition $source]
      }
      if {[dict exists $seen [$source getName]]} {
        continue
      }
      dict set seen [$source getName] 1
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
    }
    set frontier $next
  }
  utl::error FLW 3 "no partition feeds memory [$inst getName]"
}

# the loads of a net, and the driver, seen through the buffers that placement adds
proc loads_beyond_buffers {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_beyond_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc driver_beyond_buffers {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[$driver getInst] findITerm A] getNet]
    if {$driver eq "NULL"} {
      return NULL
    }
    set driver [$driver getFirstOutput]
  }
  return $driver
}

# the span, along an edge, of the macro pins that the ports' nets reach, widened to hold the ports
proc pins_reached {pattern edge} {
  set low 1e9
  set high -1e9
  foreach port [get_ports $pattern] {
    foreach pin [loads_beyond_buffers [[[ord::get_db_block] findBTerm [get_name $port]] getNet]] {
      if {![[[$pin getInst] getMaster] isBlock]} {
        continue
      }
      set box [$pin getBBox]
      if {$edge in {west east}} {
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      } else {
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  if {$low > $high} {
    utl::error FLW 2 "ports $pattern reach no macro pin"
  }
  return [list [expr {[ord::dbu_to_microns $low] - 10}] [expr {[ord::dbu_to_microns $high] + 10}]]
}
