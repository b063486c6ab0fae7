# Metal-only ECO: a patch of spare cells and wiring on the released routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] .. tools metal_route.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start state
proc placements {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc wiring {block} {
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set found [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

set start_cells [placements $block]
set start_wires [wiring $block]

# Spares and the tie-low nets of their clusters
# A cluster's tie cells are named spare_<cluster>_tie, or spare_<cluster>_tie_<k> where it has
# several, so they are told from the spares by their master.
set spares {}
set tie_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] $name
      }
    }
  } else {
    lappend spares $inst
  }
}
puts "eco-metal: [llength $spares] spare cells, [dict size $tie_nets] tie-low nets of spare clusters"

# A spare is free while every input but clock and scan is still on its cluster's tie-low net.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $::tie_nets [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Names as the netlist writes them (tie[0]) or as the database keeps them (tie\[0\])
proc find_instance {name} {
  if {[dict exists $::taken $name]} {
    return [dict get $::taken $name]
  }
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_pin {text} {
  set slash [string last / $text]
  if {$slash < 1} {
    patch_error "$text is not INSTANCE/PIN"
  }
  set inst [find_instance [string range $text 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    patch_error "no instance [string range $text 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    patch_error "[[$inst getMaster] getName] has no pin [string range $text [expr {$slash + 1}] end]"
  }
  return $iterm
}

proc patch_error {message} {
  error "line $::line_number: $message" {} ECO_PATCH
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Spares and revision ties carry dont_touch, which blocks every change of their pins.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
  touch $net
}

proc detach {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
  touch $net
  return $net
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Metal revision bits
# Bit i is read from the net of registers.revision_ties.tie[i].low/L; a set bit has that net
# on tie[i].high/H instead.
proc revision_pins {bit} {
  set pins {}
  foreach {side pin} {low L high H} {
    set name "registers.revision_ties.tie\[$bit\].$side"
    set inst [find_instance $name]
    if {$inst eq "NULL"} {
      patch_error "revision bit $bit: no instance $name"
    }
    lappend pins [$inst findITerm $pin]
  }
  return $pins
}

proc revision_bit {bit} {
  lassign [revision_pins $bit] low high
  set set_bits {}
  foreach iterm [list $low $high] {
    set net [$iterm getNet]
    lappend set_bits [expr {$net ne "NULL" && [loads $net] > 0}]
  }
  switch $set_bits {
    {1 0} { return 0 }
    {0 1} { return 1 }
  }
  patch_error "revision bit $bit: loads on [expr {[lindex $set_bits 0] ? "both" : "neither"}] tie cell"
}

proc flip_bit {bit} {
  set pins [revision_pins $bit]
  if {[revision_bit $bit]} {
    set pins [lreverse $pins]
  }
  take_over {*}$pins
}

# The second pin takes the place of the first on its net.
proc take_over {from to} {
  set net [$from getNet]
  set present [$to getNet]
  if {$present ne "NULL"} {
    if {[llength [$present getITerms]] == 1 && ![llength [$present getBTerms]]} {
      detach $to
      dict unset ::touched [$present getName]
      odb::dbNet_destroy $present
    } elseif {[dict exists $::tie_nets [$present getName]]} {
      detach $to
    } else {
      patch_error "[pin_name $to] is on net [$present getName]; cut it first"
    }
  }
  detach $from
  dict set ::cut_pins $from [$net getName]
  attach $to $net
  puts "eco-metal: [$net getName] moves from [pin_name $from] to [pin_name $to]"
}

# Patch
global_route -start_incremental
set taken {}
set touched {}
set cut_pins {}
set line_number 0
set patch [open $::env(ECO_PATCH)]
set failed [catch {
  while {[gets $patch text] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $text #] 0]]
    if {![llength $words]} {
      continue
    }
    set arguments [lrange $words 1 end]
    set first [lindex $arguments 0]
    switch -- [lindex $words 0] {
      take {
        # take LABEL MASTER near INSTANCE | near X Y
        if {[llength $arguments] ni {4 5} || [lindex $arguments 2] ne "near"} {
          patch_error "take LABEL MASTER near INSTANCE, or take LABEL MASTER near X Y"
        }
        lassign $arguments label master
        if {[find_instance $label] ne "NULL"} {
          patch_error "take $label: the label names an instance already"
        }
        if {[llength $arguments] == 4} {
          set reference [find_instance [lindex $arguments 3]]
          if {$reference eq "NULL"} {
            patch_error "take $label: no instance [lindex $arguments 3]"
          }
          set box [$reference getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          if {![string is double -strict [lindex $arguments 3]] || ![string is double -strict [lindex $arguments 4]]} {
            patch_error "take $label: the point is X Y in um"
          }
          set x [expr {round([lindex $arguments 3] * $dbu)}]
          set y [expr {round([lindex $arguments 4] * $dbu)}]
        }
        set kind 0
        set nearest {}
        foreach inst $spares {
          if {![string match $master [[$inst getMaster] getName]]} {
            continue
          }
          incr kind
          if {$inst in [dict values $taken] || ![is_free $inst]} {
            continue
          }
          set box [$inst getBBox]
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
          if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $inst]
          }
        }
        if {![llength $nearest]} {
          patch_error "take $label: no free spare of $master ($kind spares of that master in the layout)"
        }
        lassign $nearest distance inst
        dict set taken $label $inst
        puts [format "eco-metal: %s is %s, %.2f um from the reference" $label [$inst getName] [expr {double($distance) / $dbu}]]
      }
      net {
        if {[llength $arguments] != 1} {
          patch_error "net NAME"
        }
        if {[find_net $first] ne "NULL"} {
          patch_error "net $first exists already"
        }
        touch [odb::dbNet_create $block $first]
      }
      cut {
        if {[llength $arguments] != 1} {
          patch_error "cut INSTANCE/PIN"
        }
        set iterm [find_pin $first]
        if {[$iterm getNet] eq "NULL"} {
          patch_error "cut $first: the pin is not connected"
        }
        set net [detach $iterm]
        dict set cut_pins $iterm [$net getName]
      }
      connect {
        # connect INSTANCE/PIN NET, or connect INSTANCE/PIN INSTANCE/PIN for that pin's net
        if {[llength $arguments] != 2} {
          patch_error "connect INSTANCE/PIN NET"
        }
        lassign $arguments pin target
        set iterm [find_pin $pin]
        if {[string first / $target] >= 0} {
          set net [[find_pin $target] getNet]
          if {$net eq "NULL"} {
            patch_error "connect $pin $target: $target is not connected"
          }
        } else {
          set net [find_net $target]
          if {$net eq "NULL"} {
            patch_error "connect $pin $target: no net $target (a new one needs a line 'net $target')"
          }
        }
        set present [$iterm getNet]
        if {$present ne "NULL"} {
          if {![dict exists $tie_nets [$present getName]]} {
            patch_error "connect $pin $target: the pin is on net [$present getName]; cut it first"
          }
          detach $iterm
        }
        if {[$iterm isOutputSignal] && [llength [drivers $net]]} {
          patch_error "connect $pin $target: [$net getName] is driven by [drivers $net] already"
        }
        attach $iterm $net
      }
      revision {
        if {[llength $arguments] != 1 || ![string is integer -strict $first] || $first < 0 || $first > 15} {
          patch_error "revision NUMBER, from 0 to 15"
        }
        for {set bit 0} {$bit < 4} {incr bit} {
          if {[revision_bit $bit] != (($first >> $bit) & 1)} {
            flip_bit $bit
          }
        }
      }
      flip {
        if {[llength $arguments] != 1 || $first ni {0 1 2 3}} {
          patch_error "flip BIT, from 0 to 3"
        }
        flip_bit $first
      }
      replace {
        if {[llength $arguments] != 2} {
          patch_error "replace INSTANCE/PIN INSTANCE/PIN"
        }
        lassign $arguments old new
        set from [find_pin $old]
        if {[$from getNet] eq "NULL"} {
          patch_error "replace $old $new: $old is not connected"
        }
        take_over $from [find_pin $new]
      }
      move {
        # Only to show that the base check refuses it
        if {[llength $arguments] != 2 || ![string is integer -strict [lindex $arguments 1]]} {
          patch_error "move INSTANCE SITES"
        }
        set inst [find_instance $first]
        if {$inst eq "NULL"} {
          patch_error "move: no instance $first"
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [lindex $arguments 1] * [[[$inst getMaster] getSite] getWidth]}] $y
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            touch [$iterm getNet]
          }
        }
      }
      default {
        patch_error "unknown edit [lindex $words 0]"
      }
    }
  }
} message options]
close $patch
if {$failed} {
  if {[dict get $options -errorcode] ne "ECO_PATCH"} {
    return -options $options $message
  }
  puts "eco-metal: error: [file tail $::env(ECO_PATCH)] $message"
  exit 1
}

# Wiring left behind
set faults {}
dict for {iterm name} $cut_pins {
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    lappend faults "[pin_name $iterm] was on net $name and is left unconnected"
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[loads $net] && ![llength [drivers $net]]} {
    lappend faults "net $name has loads and no driver"
  }
  if {[llength [drivers $net]] > 1} {
    lappend faults "net $name has several drivers: [drivers $net]"
  }
}
dict for {label inst} $taken {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $tie_nets [$net getName]]
        && [[$iterm getMTerm] getName] ne "SI"} {
      puts "eco-metal: note: $label/[[$iterm getMTerm] getName] stays on the tie-low net"
    }
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "eco-metal: error: $fault"
  }
  exit 1
}

# Wires of the touched nets are routed again
set touched_names [lsort [dict keys $touched]]
foreach name $touched_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco-metal: nets_touched [llength $touched_names]: $touched_names"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_eco_metal_drc.rpt
route_metal_only $drc_report

# Base layers: every cell as it was
set end_cells [placements $block]
set added 0
set removed 0
set moved 0
set resized 0
set changes {}
dict for {name place} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
    lappend changes "$name removed"
    continue
  }
  set now [dict get $end_cells $name]
  if {[lindex $now 0] ne [lindex $place 0]} {
    incr resized
    lappend changes "$name changed from [lindex $place 0] to [lindex $now 0]"
  }
  if {[lrange $now 1 end] ne [lrange $place 1 end]} {
    incr moved
    lappend changes "$name moved from [lrange $place 1 end] to [lrange $now 1 end]"
  }
}
dict for {name place} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    lappend changes "$name added ([lindex $place 0])"
  }
}

set end_wires [wiring $block]
set rerouted 0
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $end_wires]]] {
  if {![dict exists $start_wires $name] || ![dict exists $end_wires $name]
      || [dict get $start_wires $name] ne [dict get $end_wires $name]} {
    incr rerouted
  }
}

set markers 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report

puts "eco-metal: cells_added $added, cells_removed $removed, cells_moved $moved, cells_resized $resized"
puts "eco-metal: nets_rerouted $rerouted, router markers $markers"
if {[llength $changes]} {
  foreach change [lrange $changes 0 19] {
    puts "eco-metal: error: $change"
  }
  # ECO_METAL_FORCE writes the database all the same, so that sign-off's frozen check can be
  # shown to catch such a change.
  if {![info exists ::env(ECO_METAL_FORCE)] || $::env(ECO_METAL_FORCE) ne "1"} {
    exit 1
  }
  puts "eco-metal: written despite the changed base layers (ECO_METAL_FORCE)"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
