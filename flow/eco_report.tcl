# Setup, hold, slew and capacitance of one mode at one corner, on extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set corner $::env(CORNERS)
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "%s %s %s: setup %.1f ps (%d failing), hold %.1f ps (%d failing), %d slew, %d capacitance" \
  $::env(ECO_LABEL) $::env(ECO_MODE) $corner $setup [sta::endpoint_violation_count max] \
  $hold [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
