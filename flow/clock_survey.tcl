# clock nets to split in the change on the routed database: over the fanout limit, or a register over
# the slew target at the typical corner, judged alone on the nominal extraction, as sign-off judges it
set ::clock_tree_built 1
source flow/load.tcl
set corners {typ}
load_stage $build/8_route.odb
read_spef $build/8_route.spef
# sign-off allows 150 ps of clock slew at the typical corner; the target leaves a tenth for the reroute
set clock_slew_target 0.135
set out [open $build/reports/clock_split.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
    continue
  }
  set clock_net [get_nets -quiet [$net getName]]
  if {[llength $clock_net] != 1} {
    utl::error FLW 44 "clock net [$net getName] not found in the timing graph"
  }
  set loads 0
  set worst 0.0
  foreach pin [get_pins -of_objects $clock_net] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq $driver || [[[$db_pin getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    incr loads
    # sign-off judges the slew at register and clock gate pins, not at buffers or the partitions' pins
    set master [[$db_pin getInst] getMaster]
    if {![$master isBlock] && [$master getName] ni $clock_buffers} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$loads > 8 || $worst > $clock_slew_target} {
    puts $out [format "%s %d %.3f" [$net getName] $loads $worst]
  }
}
close $out
puts "clock nets to split: [exec cat $build/reports/clock_split.txt]"
