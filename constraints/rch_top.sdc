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

# sample clocks, one for each group, gated inside the partitions
foreach group {0 1 2 3} {
  create_clock -name sclk$group -period $sample_period [get_ports s${group}_clk]
  set_clock_uncertainty -setup [expr {0.03 * $sample_period}] [get_clocks sclk$group]
  set_clock_uncertainty -hold 0.05 [get_clocks sclk$group]
}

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
  # shift opens the stop gates and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports scan_mode]
  # shift selects the scan chains
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional operation holds the test mode low
  set_case_analysis 0 [get_ports scan_mode]
  # functional operation captures through the data pins
  set_case_analysis 0 [get_ports scan_en]
}

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# sample interface, west: the adjacent front end times its data against the clock at the pin, the
# tester in shift against the registers' mean arrival
foreach group {0 1 2 3} {
  set outside [list -clock sclk$group]
  if {$mode eq "shift"} {
    set outside [at_mean_arrival sclk$group]
  }
  set_input_delay {*}$outside -max 3.4 [get_ports s${group}_data*]
  set_input_delay {*}$outside -min 3.4 [get_ports s${group}_data*]
}

# formatter stream, east
set outside [at_mean_arrival cclk]
set_input_delay {*}$outside -max 3.0 [get_ports fmt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports fmt_ready]
set_output_delay {*}$outside -max 3.0 [get_ports {fmt_data* fmt_group* fmt_last fmt_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {fmt_data* fmt_group* fmt_last fmt_valid}]

# register ring, north
set outside [at_mean_arrival rclk]
set_input_delay {*}$outside -max 16.0 [get_ports ring_in*]
set_input_delay {*}$outside -min 0.0 [get_ports ring_in*]
set_output_delay {*}$outside -max 16.0 [get_ports ring_out*]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out*]

# scan ports: the tester shifts at 25 MHz; in functional operation the chains still end on the ports and
# are read by nobody, so the outside keeps only 0.5 ns of the cycle, since the sample chains cross the die
set scan_delay [expr {$mode eq "shift" ? 16.0 : 0.5}]

# scan chains: 4N+c is chain c of u_pairN (sample chains for c = 0 to 3), 16 and 17 core, 18 ring
set chain 0
foreach clock {sclk0 sclk0 sclk0 sclk0 sclk1 sclk1 sclk1 sclk1 sclk2 sclk2 sclk2 sclk2 sclk3 sclk3 sclk3 sclk3 cclk cclk rclk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# asynchronous inputs
# por_n asserts every flop at once and is released through each domain's synchronizer; the input
# delays only make its paths clocked, the bound below replaces them
set_input_delay -clock cclk 0.0 [get_ports por_n]
foreach clock {sclk0 sclk1 sclk2 sclk3 rclk} {
  set_input_delay -clock $clock 0.0 -add_delay [get_ports por_n]
}
set_max_delay $sample_period -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]
# each clock-stable flag enters its partition through a two-flop synchronizer on the sample clock
foreach group {0 1 2 3} {
  set_input_delay -clock sclk$group 0.0 [get_ports s${group}_clk_stable]
}
set_max_delay $sample_period -ignore_clock_latency -from [get_ports s*_clk_stable]
set_false_path -hold -from [get_ports s*_clk_stable]

# clock domain crossings
# ring registers into the core domain: the SYNC_TOL Gray index and the command toggle through two-flop
# synchronizers, the SYNC_TOL entries loaded only after their index has passed both stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks cclk]
# core-domain drop toggles and lock flags, one register each, through two-flop synchronizers into the ring
# domain
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rclk]
