source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
if {![info exists ::env(MODE)]} {
  set ::env(MODE) func
}

proc block_view {kind name {corner slow}} {
  switch $kind {
    lef { return build/$name/views/$name.lef }
    lib { return build/$name/views/${name}_$corner.lib }
  }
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

proc read_constraints {} {
  global top rc_script dont_use
  read_sdc constraints/$top.sdc
  source $rc_script
  set_dont_use $dont_use
}

proc load_stage {odb} {
  read_db $odb
  read_timing_views
  read_constraints
}
