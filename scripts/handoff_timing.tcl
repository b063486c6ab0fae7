# Parasitics and timing model of the routed block at the one corner loaded
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]
set corner $::env(CORNERS)

# Functional mode without port drivers
# write_timing_model would count a driving cell into every arc, the clock port's too, so the
# model is made from a copy of the constraints without set_driving_cell.
set ::clock_tree_built 1
source $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires with their couplings, read back for the model
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)

# Clock entry and insertion delay
# Arrivals are midway between the early and the late edge, from an ideal edge at the clk pin.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
puts [format "clock pin: %s at x %.3f um, y %.3f um" [[$box getTechLayer] getName] \
  [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
}
puts [format "insertion %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $corner [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_clock_latency -digits 1

# Hold at the inputs from an ideal edge at the pin
report_checks -path_delay min -from [all_inputs] -group_path_count 3 -format end -digits 1
