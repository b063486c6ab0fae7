# Nets of the planned buses, found from their station registers

# Instances whose name, without escapes, matches a regular expression
proc bus_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$pattern" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "buses: no instance matches $pattern"
  }
  return $found
}

# Nets from the outputs of the start registers through buffers and logic to the next
# register, macro or port
proc bus_nets {starts} {
  set pending {}
  foreach inst $starts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  dict values $nets
}

# Start registers of each bus; the pass-through also starts at its west pins
proc bus_starts {bus} {
  switch $bus {
    pass-through { bus_instances {downstream\.stage_} }
    write { bus_instances {buffer\.station_data} }
    read { bus_instances {buffer\.groups\[\d+\]\.group\.capture\[} }
    command { bus_instances {buffer\.arbiter\.command_} }
    default { error "buses: no bus $bus" }
  }
}

proc bus_net_list {bus} {
  set nets [bus_nets [bus_starts $bus]]
  if {$bus eq "pass-through"} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match ds_in_* [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
  }
  return $nets
}
