# Timing ECO on the routed database, against sign-off's parasitics and functional constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

# Failing ends at both corners and limits
proc violations {} {
  set slacks {}
  foreach scene [sta::scenes] {
    lappend slacks [format "%s %.1f/%.1f" [$scene name] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  format "%d setup, %d hold, %d slew, %d capacitance (worst setup/hold in ps: %s)" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [join $slacks ", "]
}

# Where each instance stands and what each net connects
proc placements {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $found
}
proc connections {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set before [violations]
puts "eco: before, $before"

remove_fillers
set placed [placements $block]
set connected [connections $block]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Clock-tree buffers whose input slew passes the clock-slew limit take the next smaller
# buffer, which lowers the load on the net that drives them. The limit is taken 2 ps lower
# because metal fill, added after this stage, raises the slew that the final layout shows.
set smaller_buffer {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set slew_bound [expr {$clock_slew_limit - 2.0}]
set clock_resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $smaller_buffer $master]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set pin [get_pins [$inst getName]/A]
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$slew > $slew_bound} {
    replace_cell [$inst getName] [dict get $smaller_buffer $master]
    incr clock_resized
  }
}
puts "eco: $clock_resized clock buffers take a smaller size for the slew at their inputs"

# Slew and load, setup, then hold with the ECO's margin
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# repair_timing can leave a few hold ends behind. Each gets a buffer in front of its pin, an
# RVT BUFx2 because the delay cells of the kit are on the list of cells not to be used.
set margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
set end_buffers 0
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max [expr {$margin * 1e12}]] {
  set pin [get_property $path endpoint]
  if {[get_property $path slack] >= $margin || [get_property $pin is_port]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_full_name $pin] \
    -buffer_name eco_hold -net_name eco_hold
  incr end_buffers
}
puts "eco: $end_buffers buffers inserted at ends that repair left"

# Unchanged cells stay where they are while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed 0
dict for {name place} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $place ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, $changed resized, moved or removed"

# Wires of every net whose pins changed or moved are routed again.
set touched 0
set now [connections $block]
dict for {name pins} $now {
  if {[dict exists $connected $name] && [dict get $connected $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

# Timing again on the routes as built
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco: $before before; [violations] after, on the flow's own extraction"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
