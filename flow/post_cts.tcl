# Timing repair after the clock tree
# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again before repair.
set ::clock_tree_built 1

# Spare flip-flops are on the tree now, and repair may not size them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source $::env(CALYPSO_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M4 M5}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
