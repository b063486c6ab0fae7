# Slew at every pin of the clock network, for the one corner and mode loaded
# Tree cells (buffers, inverters, clock gates) are read at their inputs and outputs, registers
# and macros at their clock pins. A pin whose slew can't be read counts as a failure.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow repeaters.tcl]

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set ::clock_tree_built 1
source $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set corner $::env(CORNERS)
set mode $::env(CLOCK_SLEW_MODE)
if {![info exists clock_slew_limit]} {
  error "clock slew: the constraints set no clock_slew_limit"
}
set limit $clock_slew_limit
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set limit $::env(CLOCK_SLEW_LIMIT)
}
set block [ord::get_db_block]

proc pin_slew {inst term} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $term"]
  set values {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && [string is double $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::max {*}$values
}

# Walk from the clock port through every cell that passes the clock on
set counts [dict create tree 0 sink 0 over 0 unread 0]
set worst 0.0
set worst_pin ""
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set term [[$iterm getMTerm] getName]
    set passes [expr {[is_repeater $inst] || ([string match ICG* $master] && $term eq "CLK")}]
    set pins [list $term]
    if {$passes} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pins [[$other getMTerm] getName]
          lappend pending [$other getNet]
        }
      }
      dict incr counts tree
    } else {
      dict incr counts sink
    }
    foreach pin $pins {
      set name "[$inst getName]/$pin"
      set slew [pin_slew $inst $pin]
      if {$slew eq ""} {
        dict incr counts unread
        puts "unread $corner $mode $name"
        continue
      }
      if {$slew > $limit} {
        dict incr counts over
        puts [format "over %s %s %.1f ps %s (%s)" $corner $mode $slew $name $master]
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
}
puts [format "clock slew %s %s: %d tree cells and %d clock pins, worst %.1f ps at %s, %d over %.0f ps, %d unread" \
  $corner $mode [dict get $counts tree] [dict get $counts sink] $worst $worst_pin [dict get $counts over] $limit \
  [dict get $counts unread]]
