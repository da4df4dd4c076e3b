source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
# speed grade: 133 MHz as released, 150 MHz with GRADE=150
set grade 133
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
set func_period [dict get {133 7.5 150 6.667} $grade]
if {$mode eq "shift"} {
  set sample_period 40.0
  set core_period 40.0
} else {
  set sample_period $func_period
  set core_period $func_period
}
set ring_period 40.0

# sample clock, gated at the root by the stop gate
create_clock -name sclk -period $sample_period [get_ports smp_clk]
set_clock_uncertainty -setup [expr {0.03 * $sample_period}] [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

# core clock
create_clock -name cclk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks cclk]

# ring clock
create_clock -name rclk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [get_clocks rclk]

# test controls
if {$mode eq "shift"} {
  # shift opens the stop gate and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports scan_mode]
  # shift selects the scan chains
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional operation holds the test mode low
  set_case_analysis 0 [get_ports scan_mode]
  # functional operation captures through the data pins
  set_case_analysis 0 [get_ports scan_en]
}

# ports, driven and loaded by the top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]
# the block's timing views are written without a driver on the clock ports, because write_timing_model
# counts it into every arc
if {![info exists ::env(VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {smp_clk core_clk ring_clk}]
}

# 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# sample interface, west
set outside [at_mean_arrival sclk]
set_input_delay {*}$outside -max 3.6 [get_ports smp_data*]
set_input_delay {*}$outside -min 1.0 [get_ports smp_data*]

# elastic buffer read interface, east
set outside [at_mean_arrival cclk]
set core_inputs [get_ports {core_rst_n core_clear eb_ready*}]
set core_outputs [get_ports {eb_word* eb_restart eb_track eb_valid}]
set_input_delay {*}$outside -max 4.5 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 4.5 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# register ring, north and south
set outside [at_mean_arrival rclk]
set ring_inputs [get_ports {ring_in* ring_rst_n grp_id*}]
set_input_delay {*}$outside -max 16.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 16.0 [get_ports ring_out*]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out*]

# scan ports: the tester shifts at 25 MHz; in functional operation the chains still end on the ports,
# so they get the functional interface budget
set scan_delay [expr {$mode eq "shift" ? 16.0 : 3.0}]

# scan chains: 0 to 3 sample, 4 core, 5 ring
foreach {chain clock} {0 sclk 1 sclk 2 sclk 3 sclk 4 cclk 5 rclk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous inputs
# por_n asserts every flop at once and is released through each domain's synchronizer; the input
# delays only make its paths clocked, the bound below replaces them
set_input_delay -clock sclk 0.0 [get_ports por_n]
set_input_delay -clock cclk 0.0 -add_delay [get_ports por_n]
set_input_delay -clock rclk 0.0 -add_delay [get_ports por_n]
set_max_delay $sample_period -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]
# the clock-stable flag enters through a two-flop synchronizer on the sample clock
set_input_delay -clock sclk 0.0 [get_ports smp_clk_stable]
set_max_delay $sample_period -ignore_clock_latency -from [get_ports smp_clk_stable]
set_false_path -hold -from [get_ports smp_clk_stable]

# clock domain crossings
# elastic buffer write pointers, Gray coded, into the core domain; the restart mark travels in the memory word
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks cclk]
# elastic buffer read pointer, Gray coded, back into the sample domain
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks sclk]
# ring registers into the sample domain: Gray mailbox indexes through two-flop synchronizers, mailbox
# entries loaded only after their index has passed both stages, and a toggle of its own for each flag's clear
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks sclk]
# sample-domain status flags and the clears' toggle references, one register each, through two-flop
# synchronizers into the ring domain
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks rclk]
# ring registers, held and qualified by a synchronized toggle, into the core domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks cclk]
# core-domain status, held and qualified by a synchronized toggle, into the ring domain
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rclk]
