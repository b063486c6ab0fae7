# Before the clock tree: clock wire estimates and the clock gates
# The SRAM clock pins stay in the tree, which gives each one a leaf buffer of its own under
# its group's gate and balances it with the registers (tools/README.rst has the comparison).

# The platform prices clock wires at 51 ohm/um, but the tree is routed from M4 up, where
# wires have about 20.
set_wire_rc -clock -layers {M4 M5}

# Each clock gate drives the root of a tree of up to a thousand registers, so the RTL's x1
# cell becomes an x4, and it moves to the middle of its registers, so that its tree starts
# where the loads are, not where the enable logic pulled it.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
detailed_placement
