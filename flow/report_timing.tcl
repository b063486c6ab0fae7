# Setup and hold at a saved stage, ideal clocks before the tree
# Setup binds at the slow corner and hold at the fast one, so the totals over both corners
# are those of the slow corner for setup and of the fast corner for hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
estimate_parasitics -placement

puts "setup"
report_wns -max -digits 1
report_tns -max -digits 1
puts "hold"
report_wns -min -digits 1
report_tns -min -digits 1

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_design_area

# Threshold mix of the logic cells, against the limit of 28% SLVT
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *TAPCELL* [$master getName]]
      && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "threshold mix: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
