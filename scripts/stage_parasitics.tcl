# netlist and one corner's parasitics of a stage before routing, estimated from its global routes, for
# the flat checks: openroad with LEVEL, BUILD, STAGE, CORNER and OUT set
set ::clock_tree_built 1
source flow/load.tcl
set corners [list $env(CORNER)]
load_stage $build/$env(STAGE).odb
file mkdir $env(OUT)
estimate_parasitics -global_routing -spef_file $env(OUT)/${top}_$env(CORNER).spef
if {![file exists $env(OUT)/${top}_$env(CORNER).spef]} {
  error "stage_parasitics: no SPEF written for $top at $env(CORNER)"
}
write_verilog $env(OUT)/$top.v
