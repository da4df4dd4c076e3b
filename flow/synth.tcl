yosys -import
source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)

# cells and memories as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib(slow)
foreach master [concat $macros $block_macros] {
  read_liberty -overwrite -setattr liberty_cell -lib [sram_view lib $master]
  setattr -mod -set keep 1 =$master
}

set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach master [concat $macros $block_macros $hard_blocks] {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse synthesis, then keep the larger units as modules; a level may keep its state machines'
# encoding, so that the comparison with the RTL pairs their state registers one to one
set synth_flags {}
if {[info exists synthesis_keep_state_encoding] && $synthesis_keep_state_encoding} {
  lappend synth_flags -nofsm
}
synth -top $top {*}$synth_flags -run :fine
set nand_area [rtlil::get_attr -mod -string sg13g2_nand2_1 area]
foreach cell [tee -q -s result.string select -list-mod =A:area =A:liberty_cell %i] {
  set area [rtlil::get_attr -mod -string $cell area]
  rtlil::set_attr -mod -uint $cell gate_cost_equivalent [expr {int(ceil($area / $nand_area))}]
}
foreach name $hard_blocks {
  rtlil::set_attr -mod -uint $name gate_cost_equivalent 1
}
keep_hierarchy -min_cost $keep_hierarchy_cost
if {[info exists synthesis_flatten]} {
  foreach name $synthesis_flatten {
    setattr -mod -unset keep_hierarchy $name*
  }
}

# copies of a unit that the elaboration made for each instance are mapped once: every instance takes
# the first copy, because the mapper can build identical copies differently, and slower
if {[info exists synthesis_share]} {
  foreach name $synthesis_share {
    set copies [lsort [tee -q -s result.string select -list-mod $name*]]
    foreach copy [lrange $copies 1 end] {
      chtype -set [lindex $copies 0] t:$copy
    }
    puts "synthesis: [llength $copies] copies of $name mapped as [lindex $copies 0]"
  }
  hierarchy -top $top
}

# reset distribution and clear registers are replicated on purpose, one copy among each group of loads,
# so flattening must not merge them
setattr -set keep 1 {rch_reset_sync*/t:$*dff*} {rch_core_reset*/t:$*dff*}
synth -top $top -flatten {*}$synth_flags -run coarse:fine
synth -top $top -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops: one plain cell, then its scan twin
set flop_dont_use {}
foreach pattern {sg13g2_dfrbpq_* sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*} {
  lappend flop_dont_use -dont_use $pattern
}
techmap -map $platform_dir/cells_latch.v
if {[info exists synthesis_register_names] && $synthesis_register_names} {
  # each flop named after the register bit that it holds
  splitnets
  yosys rename -wire -suffix _reg t:*DFF*
}
dfflibmap -liberty $cell_lib(slow) {*}$flop_dont_use
techmap -map flow/scan_flop.v
opt
setundef -zero

# logic
set abc_dont_use {}
foreach pattern $synthesis_dont_use {
  lappend abc_dont_use -dont_use $pattern
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib(slow) {*}$abc_dont_use \
  -constr $build/abc.constr -D [expr {round($synthesis_period * 1000)}]

splitnets
opt_clean -purge

# the partition is hardened at its default, so its instances carry no parameters
foreach name $hard_blocks {
  foreach parameter $block_parameters {
    setparam -unset $parameter t:$name
  }
}
hilomap -singleton -hicell {*}$tiehi -locell {*}$tielo
insbuf -buf {*}$buffer_cell

# reports and netlist
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib(slow)
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
