# trial of group fences in the top's global placement, run from the project root on a top 3_pdn.odb:
#   LEVEL=rch_top BUILD=<folder with 3_pdn.odb> THREADS=3 BAND=340 RTYPE=INCLUSIVE REGION_GROUPS="0 1 2 3" \
#     openroad -exit -no_init runs/third_pass/regions_trial.tcl
# REGION_GROUPS="" gives the unfenced comparison; group 2's memory is mirrored in both
source flow/load.tcl
source flow/queries.tcl
load_stage $build/3_pdn.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
proc microns_of {box} { return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] }
set group_band $::env(BAND)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros && [group_of_memory $inst] == 2} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "sram2 [microns_of [$inst getBBox]]" 
  }
}
# group regions: each group's logic between its partition's elastic-buffer pins and its memory. Group 0
# climbs the column beside its partition to below its memory, groups 1 and 2 take the corridor west of
# their memory and a band beyond its pins, group 3 a band below its memory; the output arbiter is left
# free between them, level with the formatter pins
set core_bottom [ord::dbu_to_microns [$core yMin]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $hard_blocks} {
    set pair_box([group_of_partition $inst]) [microns_of [$inst getBBox]]
  } elseif {$master in $macros} {
    set sram_box([group_of_memory $inst]) [microns_of [$inst getBBox]]
  }
}
set column_left [expr {[lindex $pair_box(1) 2] + $macro_halo}]
set corridor_right [expr {[lindex $sram_box(1) 0] - $macro_halo}]
lassign $pair_box(0) - - pair0_right pair0_top
set boxes(0) [list [list $column_left [expr {$pair0_top + $macro_halo}] $core_right [expr {[lindex $sram_box(0) 1] - $macro_halo}]]]
foreach group {1 2} {
  set high [lindex $sram_box($group) 3]
  set boxes($group) [list [list $column_left [expr {$high + $macro_halo}] $core_right [expr {$high + $macro_halo + $group_band}]]]
}
set top [expr {[lindex $sram_box(3) 1] - $macro_halo}]
set boxes(3) [list [list $column_left [expr {$top - $group_band}] $core_right $top]]
foreach group $::env(REGION_GROUPS) {
  set region [odb::dbRegion_create $block group$group]
  $region setRegionType $::env(RTYPE)
  foreach box $boxes($group) {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    puts [format "region group%d: %.2f %.2f %.2f %.2f" $group {*}$box]
  }
  set cells [odb::dbGroup_create $region group$group]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match "u_group${group}\[./\]*" [$inst getName]]} {
      $cells addInst $inst
    }
  }
  puts "region group$group: [llength [$cells getInsts]] cells"
}
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
set lifted {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -routability_driven -density $place_density
foreach box $lifted {
  odb::dbBlockage_create $block {*}$box
}
estimate_parasitics -placement
report_worst_slack -max
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
