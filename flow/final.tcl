set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/9_eco.odb

# global_connect passes over cells kept from repair, such as the top's buffers at partition outputs, so
# their supply pins are tied here
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# the database and DEF are written ahead of extraction, which drops the router's patches; the
# netlist leaves out fill, which has no function
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# extraction at the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef

# timing as sign-off scales the extraction (1.12 slow, 0.88 fast), with the test controls free
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec python3 flow/scale_spef.py $build/final.spef $build/reports/final_$corner.spef $scale
  read_spef -corner $corner $build/reports/final_$corner.spef
}
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_transition 1000 [current_design]
foreach corner {slow fast} {
  set worst {}
  foreach delay {max min} {
    set path [lindex [sta::find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    lappend worst [sta::time_sta_ui [$path slack]]
  }
  puts [format "final %s: setup %.3f ns, hold %.3f ns" $corner {*}$worst]
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
