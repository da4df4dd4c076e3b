source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
if {![info exists ::env(MODE)]} {
  set ::env(MODE) func
}

# a grade's top reads the partition of its own grade, from the views of the stage that BLOCK_VIEW_FOLDER names
proc block_view {kind name {corner slow}} {
  set folder build/$name[grade_suffix]/$::block_views
  switch $kind {
    lef { return $folder/$name.lef }
    lib { return $folder/${name}_$corner.lib }
  }
}
set block_views views
if {[info exists ::env(BLOCK_VIEW_FOLDER)] && $::env(BLOCK_VIEW_FOLDER) ne ""} {
  set block_views $::env(BLOCK_VIEW_FOLDER)
}

proc read_physical_views {} {
  global tech_lef cell_lef macros hard_blocks
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macros {
    read_lef [sram_view lef $master]
  }
  foreach name $hard_blocks {
    read_lef [block_view lef $name]
  }
}

proc read_timing_views {} {
  global corners cell_lib macros hard_blocks
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $macros {
      read_liberty -corner $corner [sram_view lib $master $corner]
    }
    foreach name $hard_blocks {
      read_liberty -corner $corner [block_view lib $name $corner]
    }
  }
}

# wire parasitics fitted to the extraction, scaled per corner as sign-off scales it, with the design
# margin on top at slow and typical; Metal1 carries only pin access and takes Metal2's values
source flow/wire_rc.tcl
proc set_wire_parasitics {} {
  global corners design_margin wire_rc_layers wire_rc_vias
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    if {$corner ne "fast"} {
      set scale [expr {$scale * (1 + $design_margin / 100.0)}]
    }
    dict for {layer rc} [dict merge [dict create Metal1 [dict get $wire_rc_layers Metal2]] $wire_rc_layers] {
      lassign $rc resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    dict for {via resistance} $wire_rc_vias {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock -layers {Metal3 Metal4}
  }
}

# data nets get a tighter slew limit than Liberty's, so that long routes are buffered at placement
# and not found slow after routing
set max_data_transition 0.8

proc read_constraints {} {
  global top dont_use max_data_transition
  read_sdc constraints/$top.sdc
  set_wire_parasitics
  set_max_transition $max_data_transition [current_design]
  set_dont_use $dont_use
}

proc load_stage {odb} {
  read_db $odb
  read_timing_views
  read_constraints
}
