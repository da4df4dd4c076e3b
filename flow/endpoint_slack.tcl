# setup slack of every constrained endpoint at the slow corner, on the global-route estimate or on the
# extraction scaled as sign-off scales it
set ::clock_tree_built 1
source flow/load.tcl
set corners {slow}
load_stage $env(DATABASE)
if {$env(PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  exec python3 flow/scale_spef.py $env(PARASITICS) $build/reports/correlation_slow.spef 1.12
  read_spef $build/reports/correlation_slow.spef
  file delete $build/reports/correlation_slow.spef
}
set out [open $env(REPORT) w]
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack] {
  set pin [$path pin]
  puts $out [format "%s %.3f" [get_full_name $pin] [sta::time_sta_ui [$path slack]]]
}
close $out
