# Setup and hold at a saved stage
# Setup binds at the slow corner and hold at the fast one, so the totals over both corners
# are those of the slow corner for setup and of the fast corner for hold. Wires are estimated
# from the placement or the global routes, or extracted once the block is routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set parasitics placement
if {[info exists ::env(STAGE_PARASITICS)]} {
  set parasitics $::env(STAGE_PARASITICS)
}
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
}

# Worst and total slack in ps at each corner
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    puts [format "%s %s: worst %.1f ps, total negative %.1f ps" $check [$scene name] \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}

# Shift hold: scan_en is free in these constraints, so the scan inputs behind the clock gates are
# timed here, which neither sign-off mode does with scan_en held
foreach corner {slow fast} {
  puts "scan inputs, hold at $corner:"
  report_checks -path_delay min -corner $corner -to [get_pins */SI] -group_path_count 1 -format end -digits 1
}

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 1
report_checks -path_delay max -corner fast -group_path_count 1 -digits 1
report_checks -path_delay min -corner slow -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Threshold mix of the logic cells, against the limit of 28% SLVT
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]
      && ![string match DECAP* [$master getName]] && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "threshold mix: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
