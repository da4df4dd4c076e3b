source flow/load.tcl
load_stage $build/5_place.odb
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# the tree builder puts memories on its macro tree, which reaches them well ahead of the registers, so
# where the settings ask for it their clock pins are cut here and joined to a register leaf afterwards
set block [ord::get_db_block]
set memory_clocks {}
if {[info exists memories_on_register_tree]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
        lappend memory_clocks [list $pin [$pin getNet]]
        $pin disconnect
      }
    }
  }
}

# the stop gate's tree and the ungated branch are built together from smp_clk, so the ungated
# distribution registers are balanced into the gated tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# each memory clock pin joins the leaf net of the nearest register on the same root that has room
# under the fanout limit of 8
proc clock_root_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}
foreach entry $memory_clocks {
  lassign $entry pin root
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] getName] ne $scan_flop_cell} {
      continue
    }
    set leaf [$clock getNet]
    if {[llength [$leaf getITerms]] >= 8 || [clock_root_net $leaf] ne $root} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    utl::error FLW 41 "no register leaf for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName]"
}

# a partition's clock pin far from the tree's last buffer gets repeaters along the channels to it
if {[llength $hard_blocks]} {
  source flow/block_clocks.tcl
  repeat_block_clocks
}
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_clock_skew -digits 3

# setup at the slow corner, then hold at both without eating the setup margin, with the test controls
# free so that shift paths get hold repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
write_db $build/6_cts.odb
write_verilog $build/6_cts.v
