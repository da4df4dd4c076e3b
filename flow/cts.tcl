source flow/load.tcl
load_stage $build/5_place.odb
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# the stop gate's tree and the ungated branch are built together from smp_clk, so the ungated
# distribution registers are balanced into the gated tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_clock_skew -digits 3

# setup at the slow corner, then hold at both, with the test controls free so that shift paths get hold repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
write_db $build/6_cts.odb
write_verilog $build/6_cts.v
