source flow/load.tcl
load_stage $build/4_scan.odb

# test controls free, as in global placement
unset_case_analysis [get_ports {scan_en scan_mode}]

# partition outputs that reach far ports get a buffer at the pin
if {[llength $hard_blocks] > 0} {
  source flow/block_clocks.tcl
  source flow/block_outputs.tcl
  buffer_block_outputs $block_output_buffer $block_output_reach
}

estimate_parasitics -placement

# setup repair on the placed estimate, then legal sites
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build/5_place.odb
write_verilog $build/5_place.v
