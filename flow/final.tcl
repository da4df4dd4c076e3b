set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/9_eco.odb

# the database and DEF are written ahead of extraction, which drops the router's patches; the
# netlist leaves out fill, which has no function
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# extraction at the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
