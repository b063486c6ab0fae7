# Clock arrival at the port registers and clock-pin slew, for the one corner loaded
# Arrivals are midway between the early and the late edge, as the port budgets count them,
# and deviations are taken from the mean over every register (macros and clock gates aside).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow repeaters.tcl]

# The constraints as committed, read against the built tree
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set ::clock_tree_built 1
source $::env(CALYPSO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
}
set corner $::env(CORNERS)
set limit 60.0
set block [ord::get_db_block]

proc arrival {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc is_register {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# Registers behind an input port or in front of an output port, through buffers
proc port_registers {bterm} {
  set found {}
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $inst]} {
        if {($output && $pin eq "QN") || (!$output && $pin in {D SI})} {
          lappend found $inst
        }
      } elseif {[is_repeater $inst]} {
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $iterm} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# Every register
set times {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set times [$inst getName] [arrival $inst]
  }
}
set values [dict values $times]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "insertion %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $corner [llength $values] $mean \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Port registers by interface
set groups {ds_in_ ds_out_ gnt mpcp_ reg_ rst_n ing_ rpt_ scan_ pcs}
set worst 0.0
foreach group $groups {
  set deviations {}
  set arrivals {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $group* $name] || $name eq "scan_en" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach inst [port_registers $bterm] {
      set time [dict get $times [$inst getName]]
      lappend arrivals $time
      lappend deviations [expr {$time - $mean}]
    }
  }
  if {![llength $deviations]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$deviations]
  set high [tcl::mathfunc::max {*}$deviations]
  set worst [expr {max($worst, abs($low), abs($high))}]
  puts [format "ports %s %-8s %4d registers, insertion %.1f to %.1f ps, from the mean %+.1f to %+.1f ps" \
    $corner $group [llength $deviations] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $low $high]
}
puts [format "ports %s worst deviation from the mean %.1f ps" $corner $worst]

# Macro clock pins against the mean
set macro_deviations {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    set deviation [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $mean}]
    lappend macro_deviations $deviation
    puts [format "macro %s %+.1f ps %s" $corner $deviation [$inst getName]]
  }
}
puts [format "macros %s %d clock pins, from the mean %+.1f to %+.1f ps" $corner [llength $macro_deviations] \
  [tcl::mathfunc::min {*}$macro_deviations] [tcl::mathfunc::max {*}$macro_deviations]]

# Slew at every input pin of the clock network, the tree's own cells apart from the clock
# pins of registers and macros
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
foreach kind {tree sink} {
  set pins($kind) 0
  set over($kind) 0
  set worst_slew($kind) 0.0
  set worst_pin($kind) ""
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set master [[$inst getMaster] getName]
    set kind [expr {[is_repeater $inst] || [string match ICG* $master] ? "tree" : "sink"}]
    incr pins($kind)
    if {$slew > $limit} {
      incr over($kind)
    }
    if {$slew > $worst_slew($kind)} {
      set worst_slew($kind) $slew
      set worst_pin($kind) $name
    }
    if {[is_repeater $inst] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}
foreach {kind label} {sink "register and macro clock pins" tree "tree cell inputs"} {
  puts [format "slew %s %d %s, worst %.1f ps at %s, %d over %.0f ps" $corner $pins($kind) $label \
    $worst_slew($kind) $worst_pin($kind) $over($kind) $limit]
}
