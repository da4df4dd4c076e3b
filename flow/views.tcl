set ::clock_tree_built 1
source flow/load.tcl
read_db $build/final.odb
file mkdir $build/views

if {$env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
  exit
}

# one corner in the session, so that each view gets its own clock-to-output; the clock ports have
# no driver here, because write_timing_model counts it into every arc
set corners [list $env(VIEW)]
set env(VIEWS) 1
read_timing_views
read_constraints
read_spef $build/final.spef
write_timing_model -library_name ${top}_$env(VIEW) -cell_name $top $build/views/${top}_$env(VIEW).lib
