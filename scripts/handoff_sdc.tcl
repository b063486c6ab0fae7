# Constraints of one sign-off mode, written against the routed block
# The port budgets count from the built tree's mean arrival, so the mode is read with the tree
# in place and its reference pins are written out.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
