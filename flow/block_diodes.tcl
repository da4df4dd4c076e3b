# a hardened block's abstract carries no antenna values either, so each gate that a block drives gets a
# diode beside it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set diode_inst [odb::dbInst_create $block $diode block_diode_[$load getId]]
      [$diode_inst findITerm [lindex $antenna_diode 1]] connect $net
      lassign [[$load getInst] getLocation] x y
      $diode_inst setLocation $x $y
      $diode_inst setPlacementStatus PLACED
    }
  }
}
