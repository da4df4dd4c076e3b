set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite

# corners, by the names of the kit's cell and memory libraries
set corners {slow fast}
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set corner_name(typ) typ_1p20V_25C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C
foreach corner {slow fast typ} {
  set cell_lib($corner) $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
}

# cells kept out of mapping and repair; the flow stitches, balances and checks one scan flop cell, and the
# 0.8 ns slew limit at placement had sized 34 of the partition's flops to the stronger twin ahead of scan
# stitching, which then left them out of every chain
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*
}

# delay cells are for hold repair only
set synthesis_dont_use [concat $dont_use sg13g2_dlygate4sd*]

# every flop becomes this scan flop
set scan_flop_cell sg13g2_sdfrbp_1
set tiehi {sg13g2_tiehi L_HI}
set tielo {sg13g2_tielo L_LO}
set buffer_cell {sg13g2_buf_1 A X}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

proc sram_view {kind master {corner slow}} {
  global sram_dir sram_corner
  switch $kind {
    lef { return $sram_dir/lef/$master.lef }
    gds { return $sram_dir/gds/$master.gds }
    lib { return $sram_dir/lib/${master}_$sram_corner($corner).lib }
  }
}

# routing, fill and extraction
set antenna_diode {sg13g2_antennanp A}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set klayout_tech $platform_dir/sg13g2.lyt
set cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# build folders of a speed grade other than the released one carry its name
proc grade_suffix {} {
  if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    return _g$::env(GRADE)
  }
  return ""
}
