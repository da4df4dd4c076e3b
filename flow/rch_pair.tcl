# synthesis
set top rch_pair
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set hard_blocks {}
set block_macros {}
set block_parameters {}
set keep_hierarchy_cost 400
set synthesis_period 7.5

# floorplan: 3851 sites by 201 rows of core, sized for 52% on the routed partition and fixed at RTL freeze
set core_area {17.28 18.90 1865.76 778.68}
set die_area {0 0 1883.04 797.58}
set utilization_target 52.0
set utilization_tolerance 3.0

# macros: master, edge, position along the edge, orientation
set macro_places {
  {RM_IHPSG13_1P_256x64_c2_bm_bist north center R0}
  {RM_IHPSG13_2P_256x32_c2_bm_bist south east MX}
}
set macro_halo 10.0

# pins: edge, span along the edge, ports in order
set pin_layer(horizontal) Metal3
set pin_layer(vertical) Metal4
set pin_groups {
  {west {fraction 0.72 0.97} {smp_clk smp_clk_stable smp_data[*]}}
  {east {fraction 0.22 0.50} {core_clk core_rst_n core_clear eb_ready[*] eb_valid eb_track eb_restart eb_word[*]}}
  {north {fraction 0.03 0.22} {ring_clk ring_rst_n ring_in[*] grp_id[*] por_n scan_en scan_mode scan_in[*] scan_out[*]}}
  {south {fraction 0.03 0.22} {ring_out[*]}}
}

# power grid: Metal1 rails, TopMetal1 straps that are also the supply pins
set rail_layer Metal1
set rail_width 0.44
set core_straps {TopMetal1 2.2 75.6 13.6}
set core_connects {Metal1 TopMetal1}
set pin_layers {TopMetal1}
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 15.0

# placement
set place_density 0.62
set routing_layers Metal2-Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set setup_margin 0.1

# scan
set scan_chains 6

# clock trees: Liberty's fanout limit of 8 binds the leaves too
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set hold_margin 0.1

# routing and the change on the routed database: slew and capacitance margins in percent, hold on the
# extracted routes
set design_margin 10
set eco_hold_margin 0.1
# skew by design on the routed database (flow/clock_balance.tcl): the window that every sink of a clock
# is delayed into, and the chains' buffer with its delay per stage at slow and fast, as timed in a chain
# of four ahead of a tree buffer of the partition (build of commit 5a90863 on its first change)
set clock_skew_target 0.30
set clock_pad_buffer sg13g2_buf_4
set clock_pad_step {slow 0.135 fast 0.057}

# a speed grade's own values
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/grade_$::env(GRADE).tcl
}
