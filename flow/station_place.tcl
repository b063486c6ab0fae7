# Bus stations
# Each group's read capture, command and write holding registers stand in the pin channel of
# the macros that they serve, the arbiter's command register and the staging registers of both
# channels at the centre of the south band, and the write bus station at the centre of the
# north band. They are held there through global placement and legalized with the rest.
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] repeaters.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bands [floorplan_bands]
dict with bands {}

# Hooks are sourced inside a procedure, so what the procedures below share is global.
source [file join [file dirname [info script]] sites.tcl]
free_rows
set ::station_dbu $dbu
set ::station_row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]

# Slot width: the widest scan flip-flop that repair may choose, and one site to spare, because
# the stations stay held through legalization
set widest 0.0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match SDFH* [$master getName]]} {
      set widest [expr {max($widest, [$master getWidth] / $dbu)}]
    }
  }
}
set ::station_column_pitch [expr {$widest + $site_width}]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc flops_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp "^$pattern" [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "stations: no register matches $pattern"
  }
  return $found
}

# Macro pins within a few cells of a register, on its input or its output side
proc macro_pins {flop side} {
  set pending {}
  foreach term [$flop getITerms] {
    set pin [[$term getMTerm] getName]
    if {($side eq "input" && $pin eq "D") || ($side eq "output" && $pin eq "QN")} {
      lappend pending [list [$term getNet] 0]
    }
  }
  set found {}
  set visited {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net depth
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]] || $depth > 3} {
      continue
    }
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {($side eq "input" && [$term isOutputSignal]) || ($side eq "output" && [$term isInputSignal])} {
          lappend found $term
        }
        continue
      }
      if {[$master isSequential]} {
        continue
      }
      if {$side eq "input" && [$term isOutputSignal]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            lappend pending [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      } elseif {$side eq "output" && [$term isInputSignal]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend pending [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# Pin channels: the gap between the facing macro columns of a pair
set channels {}
foreach macro [$block getInsts] {
  if {![regexp {groups\[(\d+)\]\.group\.macros\[(\d+)\]} [plain_name $macro] -> group index]} {
    continue
  }
  set box [$macro getBBox]
  set key "$group [expr {$index / 4}]"
  if {[$macro getOrient] eq "MY"} {
    dict lappend channels $key left [expr {[$box xMax] / $dbu}]
  } else {
    dict lappend channels $key right [expr {[$box xMin] / $dbu}]
  }
}
set pin_channels {}
dict for {key edges} $channels {
  set left -1e9
  set right 1e9
  foreach {side value} $edges {
    if {$side eq "left"} {
      set left [expr {max($left, $value)}]
    } else {
      set right [expr {min($right, $value)}]
    }
  }
  dict set pin_channels $key [list $left $right]
}

# Legal slots of each channel over both macro rows
# Four rows stay free at each end of the channel, so that the registers stay within the
# macro rows.
set ::channel_slots {}
dict for {key edges} $pin_channels {
  lassign $edges left right
  set bottom [expr {$lower_row + 4 * $::station_row_height}]
  set top [expr {$north - 5 * $::station_row_height}]
  dict set ::channel_slots $key [free_slots $left $right $bottom $top $::station_column_pitch]
}

# The free slot of a channel nearest to a height, westmost first within a row
proc channel_slot {key target_y} {
  set dbu $::station_dbu
  set slots [dict get $::channel_slots $key]
  if {![llength $slots]} {
    error "stations: pin channel $key is full"
  }
  set best 0
  set best_distance 1e12
  set index 0
  foreach slot $slots {
    lassign $slot x y
    set distance [expr {abs($y - $target_y * $dbu) * 1e4 + $x}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  dict set ::channel_slots $key [lreplace $slots $best $best]
  lindex $slots $best
}

proc hold_at {inst slot} {
  hold_in_slot $inst $slot $::station_column_pitch
}

# Capture registers beside the macro outputs that they take, command and write holding
# registers beside the macro inputs that they drive
set held 0
foreach key [lsort -dictionary [dict keys $pin_channels]] {
  lassign $key group pair
  dict set members $group 1
}
foreach group [lsort -integer [dict keys $members]] {
  foreach {register side} [list capture input command_ output holding output] {
    foreach flop [flops_matching "buffer\\.groups\\\[$group\\\]\\.group\\.$register"] {
      set pins [macro_pins $flop $side]
      if {![llength $pins]} {
        lappend unplaced($group) $flop
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach term $pins {
        set box [$term getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      set pin_x [expr {$sum_x / [llength $pins]}]
      set pin_y [expr {$sum_y / [llength $pins]}]
      set nearest ""
      set distance 1e9
      foreach key [dict keys $pin_channels] {
        if {[lindex $key 0] != $group} {
          continue
        }
        lassign [dict get $pin_channels $key] left right
        set gap [expr {abs(($left + $right) / 2.0 - $pin_x)}]
        if {$gap < $distance} {
          set distance $gap
          set nearest $key
        }
      }
      hold_at $flop [channel_slot $nearest $pin_y]
      incr held
    }
  }
}

# The capture valid bit, which gates the group's side-bus output, in the channel nearest the
# centre of the core, where the side bus leaves
set centre [expr {($x0 + $x1) / 2.0}]
foreach group [array names unplaced] {
  set nearest ""
  set distance 1e9
  foreach key [dict keys $pin_channels] {
    lassign [dict get $pin_channels $key] left right
    set gap [expr {abs(($left + $right) / 2.0 - $centre)}]
    if {[lindex $key 0] == $group && $gap < $distance} {
      set distance $gap
      set nearest $key
    }
  }
  foreach flop $unplaced($group) {
    hold_at $flop [channel_slot $nearest [expr {($lower_row + $north) / 2.0}]]
    incr held
  }
}

# South centre: the arbiter's command register above the staging registers, channel 0 to the
# west of the centre and channel 1 to the east, as their PCS pins stand
proc hold_block {flops centre_x top_y rows} {
  set row_height $::station_row_height
  set pitch $::station_column_pitch
  set top [expr {floor($top_y / $row_height) * $row_height - $row_height}]
  set bottom [expr {$top - ($rows - 1) * $row_height}]
  set span [expr {([llength $flops] / $rows + 4) * $pitch}]
  set slots [free_slots [expr {$centre_x - $span}] [expr {$centre_x + $span}] [expr {$bottom - 0.01}] \
    [expr {$top + 0.01}] $pitch]
  set chosen [nearest_slots $slots [llength $flops] $centre_x [expr {($bottom + $top) / 2}]]
  set column [expr {$pitch * $::station_dbu}]
  set keyed [lmap slot $chosen {list [expr {round([lindex $slot 0] / $column)}] [expr {-[lindex $slot 1]}] $slot}]
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set named [lmap flop $flops {list [plain_name $flop] $flop}]
  foreach pair [lsort -dictionary -index 0 $named] slot $ordered {
    hold_at [lindex $pair 1] $slot
  }
  llength $flops
}

set south_top [expr {$lower_row - 2.0}]
set arbiter [flops_matching {buffer\.arbiter\.command_}]
incr held [hold_block $arbiter $centre $south_top 8]
set staging_top [expr {$south_top - 8 * $::station_row_height - 1.0}]
incr held [hold_block [flops_matching {channels\[0\]\.upstream\.stage\.stage_data}] [expr {$centre - 14.0}] $staging_top 16]
incr held [hold_block [flops_matching {channels\[1\]\.upstream\.stage\.stage_data}] [expr {$centre + 14.0}] $staging_top 16]
# The write bus station at the centre of the north band, above the middle pass-through
# station, from where the bus spreads to the four groups
set north_station [expr {$north + 14 * $::station_row_height + 16 * $::station_row_height}]
incr held [hold_block [flops_matching {buffer\.station_data}] $centre $north_station 16]

puts "stations: $held registers held in pin channels and at the south centre"
