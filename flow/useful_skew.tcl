# clock arrival by design on the global-route estimate: a register that misses setup by less than
# useful_skew_steps buffers, while every path that it launches and its hold at the fast corner have
# room for the delay, gets a chain of the balancing buffer ahead of its clock pin. Both ends of such a
# path are on one clock, and the routed database's balancing must count the chains as intended.
source flow/clock_balance.tcl

proc worst_slack {args} {
  set ends [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set skew_master [[ord::get_db] findMaster $clock_pad_buffer]
set skew_step [dict get $clock_pad_step slow]
set skew_fast_step [dict get $clock_pad_step fast]
set late_ends {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack -slack_max $setup_margin] {
  set pin [$path_end pin]
  set inst [$pin instance]
  if {$inst eq "NULL" || [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
    continue
  }
  lappend late_ends [get_full_name $inst]
}

set block [ord::get_db_block]
set skewed 0
foreach name $late_ends {
  set setup [worst_slack -to [get_pins $name/D] -path_delay max]
  set launch [worst_slack -from [get_pins $name/CLK] -path_delay max]
  set hold [worst_slack -to [get_pins $name/D] -path_delay min -corner fast]
  set wanted [expr {int(ceil(($setup_margin - $setup) / $skew_step))}]
  set room [expr {min(floor(($launch - $setup_margin) / $skew_step), floor(($hold - $hold_margin) / $skew_fast_step))}]
  set count [expr {int(min($wanted, $room, $useful_skew_steps))}]
  if {$count < 1} {
    puts [format "useful skew: %s left, setup %.3f, launch %.3f, hold %.3f ns" $name $setup $launch $hold]
    continue
  }
  set clock_pin [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
  delay_chain $clock_pin $count $skew_master skew_[regsub -all {[^A-Za-z0-9]} $name _]
  incr skewed
  puts [format "useful skew: %s later by %d buffers, setup %.3f, launch %.3f, hold %.3f ns before" $name $count $setup $launch $hold]
}
puts "useful skew: $skewed of [llength $late_ends] late registers"
