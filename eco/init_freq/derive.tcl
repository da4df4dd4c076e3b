yosys -import
source flow/platform.tcl
source flow/rch_pair.tcl
set out $::env(ECO_BUILD)

# the changed logic, mapped to the partition's cells
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib(slow)
read_slang --top rch_init_step_saturate eco/init_freq/saturate.sv
hierarchy -check -top rch_init_step_saturate
synth -top rch_init_step_saturate -flatten

# area mapping, since the patch has slack to spare and every cell that it adds must find a free row
set abc_dont_use {}
foreach pattern $synthesis_dont_use {
  lappend abc_dont_use -dont_use $pattern
}
abc -script "+strash;dch;amap;buffer -N 8" -liberty $cell_lib(slow) {*}$abc_dont_use
splitnets -ports
opt_clean -purge
hilomap -singleton -hicell {*}$tiehi -locell {*}$tielo

tee -o $out/patch_stat.txt stat -liberty $cell_lib(slow)
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/patch.v
write_json $out/patch.json
