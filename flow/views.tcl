set ::clock_tree_built 1
source flow/load.tcl
# views of an earlier stage, for a top that starts before the partition is routed
set stage final
set folder $build/views
if {[info exists env(VIEW_STAGE)] && $env(VIEW_STAGE) ne ""} {
  set stage $env(VIEW_STAGE)
  set folder $build/views_$stage
}
read_db $build/$stage.odb
file mkdir $folder

if {$env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $folder/$top.lef
  exit
}

# one corner in the session, so that each view gets its own clock-to-output; the clock ports have
# no driver here, because write_timing_model counts it into every arc
set corners [list $env(VIEW)]
set env(VIEWS) 1
read_timing_views
read_constraints
if {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -global_routing
}
write_timing_model -library_name ${top}_$env(VIEW) -cell_name $top $folder/${top}_$env(VIEW).lib
