source flow/load.tcl
read_db $build/final.odb

# the LEFs and layouts that the DEF's cells need, by absolute path
set lefs [open $build/stream.lefs w]
puts $lefs [file normalize $tech_lef]
puts $lefs [file normalize $cell_lef]
set layouts [open $build/stream.gds w]
puts $layouts $cell_gds
foreach master [concat $macros $block_macros] {
  puts $lefs [sram_view lef $master]
  puts $layouts [sram_view gds $master]
}
foreach name $hard_blocks {
  puts $lefs [file normalize [block_view lef $name]]
  puts $layouts [file normalize build/$name[grade_suffix]/final.gds]
}
close $lefs
close $layouts

exec klayout -zz -r flow/stream.py -rd design=$top -rd def_file=$build/final.def -rd lefs=$build/stream.lefs \
  -rd gds_files=$build/stream.gds -rd tech=$klayout_tech -rd out=$build/final.gds >@ stdout 2>@ stderr
