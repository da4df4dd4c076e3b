# synthesis
set top rch_top
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set hard_blocks {rch_pair}
set block_macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_parameters {OWN_TAPS}
set keep_hierarchy_cost 400

# units that stay flat whatever their cost, so that the top keeps the names that its constraints, crossings
# and checks use
set synthesis_flatten {rch_group rch_top_regs}
set synthesis_share {rch_sync_detect}
set synthesis_period 7.5
# state machines keep their RTL encoding and flops the names of their register bits: the first full
# pass re-encoded the eight sync-detector state machines, and the comparison with the RTL then
# failed in and after them (the partition's passed as synthesized)
set synthesis_keep_state_encoding 1
set synthesis_register_names 1

# floorplan, derived from the partition's outline
set pair_settings [interp create]
$pair_settings eval {source flow/rch_pair.tcl}
lassign [$pair_settings eval {set die_area}] - - pair_width pair_height
interp delete $pair_settings
set row_height 3.78
set site_width 0.48
set margin_x 17.28
set margin_y 18.90
set pair_gap 40.0
set keepout_gap 40.0
set keepout_strip 30.0
set beside_pair0 140.0
set west_strip 20.16

# the keep-out is a sixth of the width by a quarter of the height, u_pair0 stands east of it and
# u_pair1 to u_pair3 above it, with a channel above u_pair3 as wide as those between them, so both
# sizes follow from the partition
set die_width [expr {$site_width * ceil(1.2 * ($pair_width + $keepout_gap + $beside_pair0) / $site_width)}]
set column_height [expr {3 * $pair_height + 3 * $pair_gap + $keepout_strip + $margin_y + 2 * $row_height}]
set die_height [expr {$row_height * ceil(max(4 * ($margin_y + $pair_height), 4.0 / 3 * $column_height) / $row_height)}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set keepout [list 0 0 [expr {$die_width / 6}] [expr {$die_height / 4}]]
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# partitions: u_pair0 east of the keep-out, the others in a column above it, with a strip of rows
# along the west edge for the sample ports' buffers, which cannot stand over a partition
set pair_x(0) [expr {$site_width * ceil(([lindex $keepout 2] + $keepout_gap) / $site_width)}]
set pair_y(1) [expr {$row_height * ceil(([lindex $keepout 3] + $keepout_strip) / $row_height)}]

# u_pair0 is raised to face u_pair1 across a channel of pair_gap, rounded down to rows
set pair_y(0) [expr {$row_height * floor(($pair_y(1) - $pair_gap - $pair_height) / $row_height)}]
foreach group {1 2 3} {
  set pair_x($group) [expr {$margin_x + $west_strip}]
  if {$group > 1} {
    set pair_y($group) [expr {$row_height * ceil(($pair_y([expr {$group - 1}]) + $pair_height + $pair_gap) / $row_height)}]
  }
}
set pair_orientation R0

# de-interleave memories at the east edge, level with their partition; group 0's is stacked below
# group 1's, since the column beside u_pair0 is too narrow
set sram_gap 40.0
set sram_orientation(0) R0
set sram_orientation(1) MX
set sram_orientation(2) R0
set sram_orientation(3) R0
set macro_halo 10.0

# pins: edge, span, ports in order; a span is fractions of the edge, microns, or level with the
# partition pins that the ports reach. The north pins stand above the top's own column, since the
# partitions block Metal1 to TopMetal1 and leave the column west of them only the margin
set pin_layer(horizontal) Metal3
set pin_layer(vertical) Metal4
set pin_groups [list \
  [list west [list microns [lindex $keepout 3] [expr {[lindex $keepout 3] + $keepout_strip}]] {s0_clk s0_clk_stable s0_data[*]}] \
  {west {level s1_data*} {s1_clk s1_clk_stable s1_data[*]}} \
  {west {level s2_data*} {s2_clk s2_clk_stable s2_data[*]}} \
  {west {level s3_data*} {s3_clk s3_clk_stable s3_data[*]}} \
  {east {fraction 0.45 0.55} {core_clk fmt_ready fmt_valid fmt_last fmt_group[*] fmt_data[*]}} \
  [list north [list microns [expr {$margin_x + $pair_width + 20}] [expr {$die_width - $margin_x - 20}]] \
    {ring_clk ring_in[*] ring_out[*] por_n scan_en scan_mode scan_in[*] scan_out[*]}] \
]

# power grid: Metal1 rails, TopMetal1 straps in the top's own area, TopMetal2 straps across the die
# that also join the partitions' TopMetal1 pins
set rail_layer Metal1
set rail_width 0.44
set core_straps {TopMetal1 2.2 75.6 13.6 TopMetal2 2.2 75.6 13.6}
set core_connects {Metal1 TopMetal1 TopMetal1 TopMetal2}
set pin_layers {TopMetal2}
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 15.0
set block_connect {TopMetal1 TopMetal2}

# placement
set place_density 0.6
set routing_layers Metal2-Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set setup_margin 0.1
set block_output_buffer sg13g2_buf_4
set block_output_reach 200

# scan
set scan_chains 19

# clock trees: Liberty's fanout limit of 8 binds the leaves too; the partitions' pins count with the
# insertion delay that their timing views give
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set hold_margin 0.1
set memories_on_register_tree 1

# routing and the change on the routed database: slew and capacitance margins in percent, hold on the
# extracted routes
set design_margin 10
set eco_hold_margin 0.1
# skew by design on the routed database (flow/clock_balance.tcl): the window that every sink of a clock
# is delayed into, and the chains' buffer with its delay per stage at slow and fast, as timed in a chain
# of four ahead of a tree buffer of the partition (build of commit 5a90863 on its first change)
set clock_skew_target 0.40
set clock_pad_buffer sg13g2_buf_4
set clock_pad_step {slow 0.135 fast 0.057}

# a speed grade's own values
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/grade_$::env(GRADE).tcl
}
