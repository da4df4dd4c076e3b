set ::clock_tree_built 1
source flow/load.tcl
read_db $build/$env(STAGE).odb

# extraction at the kit's nominal rules, in a session of its own, since it drops the router's patches
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$env(STAGE).spef
