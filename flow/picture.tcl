source flow/load.tcl

read_physical_views
read_db $::env(DATABASE)
write_def $build/picture.def

set lefs [list $tech_lef $cell_lef]
foreach master $macros {
  lappend lefs [sram_view lef $master]
}
foreach name $hard_blocks {
  lappend lefs [block_view lef $name]
}
set stream [open $build/picture.lefs w]
puts $stream [join [lmap path $lefs {file normalize $path}] "\n"]
close $stream
