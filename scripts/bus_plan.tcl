# Routed layout against the bus plan: stations, layers and repeater spacing of each bus
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow bands.tcl]
source [file join [file dirname [info script]] .. flow repeaters.tcl]
read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bands [floorplan_bands]
dict with bands {}
set core_width [expr {$x1 - $x0}]
set centre [expr {$x0 + $core_width / 2}]
set failures {}

# Station regions and repeater spacing
set station_shares {0.28 0.50 0.72}
set station_tolerance 0.03
# A station is placed as 8 rows and legalization moves some flops by a few rows, also into the
# gaps between the macro groups just below the band.
set station_rows 20
set station_below 1.0
set centre_tolerance 0.10
set channel_tolerance 1.0
set repeater_spacing 80.0

# Instances whose name, without escapes, matches a regular expression
proc instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$pattern" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "bus plan: no instance matches $pattern"
  }
  return $found
}

proc location {inst} {
  upvar #0 dbu dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Centre, extent and count of a set of instances
proc spread {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict create count [llength $insts] \
    x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    left [tcl::mathfunc::min {*}$xs] right [tcl::mathfunc::max {*}$xs] \
    bottom [tcl::mathfunc::min {*}$ys] top [tcl::mathfunc::max {*}$ys]
}

proc station_line {name figures {note ""}} {
  dict with figures {}
  puts [format "station %-34s %4d cells, centre (%.1f, %.1f) um, x %.1f to %.1f, y %.1f to %.1f%s" $name $count \
    $x $y $left $right $bottom $top $note]
}

# Stations
puts "Bus plan check of $::env(STAGE_ODB)"
puts [format "core x %.2f to %.2f um, south band below %.2f um, macro rows %.2f to %.2f um, north band from %.2f um" \
  $x0 $x1 $lower_row $lower_row $north $north]
puts ""

# Pass-through stations in the bottom rows of the north band
set row_top [expr {$north + $station_rows * 0.27 + 0.27}]
foreach stage {west middle east} share $station_shares {
  set flops [instances "downstream\\.stage_${stage}\\\["]
  set figures [spread $flops]
  set measured [expr {([dict get $figures x] - $x0) / $core_width}]
  station_line "pass-through stage_$stage" $figures [format ", at %.1f%% of the width (plan %.0f%%)" \
    [expr {100 * $measured}] [expr {100 * $share}]]
  if {abs($measured - $share) > $station_tolerance} {
    lappend failures [format "pass-through stage_%s centred at %.1f%% of the width, plan %.0f%% within %.0f%%" \
      $stage [expr {100 * $measured}] [expr {100 * $share}] [expr {100 * $station_tolerance}]]
  }
  set outside 0
  foreach flop $flops {
    lassign [location $flop] x y
    if {$y < $north - $station_below || $y > $row_top} {
      incr outside
    }
  }
  if {$outside} {
    lappend failures [format "pass-through stage_%s has %d flops outside the north band's bottom %d rows (%.2f to %.2f um)" \
      $stage $outside $station_rows [expr {$north - $station_below}] $row_top]
  }
}

# Pin channels of each pair: the gap between the pair's two macro columns
set channels {}
foreach macro [instances {buffer\.groups\[\d+\]\.group\.macros}] {
  regexp {groups\\?\[(\d+)\\?\].*macros\\?\[(\d+)\\?\]} [$macro getName] -> group index
  set box [$macro getBBox]
  set pair "$group [expr {$index / 4}]"
  if {[$macro getOrient] eq "MY"} {
    dict lappend channels $pair left [expr {[$box xMax] / $dbu}]
  } else {
    dict lappend channels $pair right [expr {[$box xMin] / $dbu}]
  }
}
set pin_channels {}
dict for {pair edges} $channels {
  set left [tcl::mathfunc::max {*}[lmap {key value} $edges {expr {$key eq "left" ? $value : -1e9}}]]
  set right [tcl::mathfunc::min {*}[lmap {key value} $edges {expr {$key eq "right" ? $value : 1e9}}]]
  dict set pin_channels $pair [list $left $right]
}
set groups [lsort -integer -unique [lmap pair [dict keys $pin_channels] {lindex $pair 0}]]
foreach pair [lsort -dictionary [dict keys $pin_channels]] {
  lassign [dict get $pin_channels $pair] left right
  puts [format "pin channel of group %s pair %s: x %.2f to %.2f um" {*}$pair $left $right]
}

# Group registers in one of their group's pin channels, within the macro rows
foreach group $groups {
  foreach {register pattern} [list command "buffer\\.groups\\\[$group\\\]\\.group\\.command_" \
                                   capture "buffer\\.groups\\\[$group\\\]\\.group\\.capture" \
                                   holding "buffer\\.groups\\\[$group\\\]\\.group\\.holding"] {
    set flops [instances $pattern]
    set inside 0
    set farthest 0.0
    foreach flop $flops {
      lassign [location $flop] x y
      set gap 1e9
      foreach pair [dict keys $pin_channels] {
        if {[lindex $pair 0] != $group} {
          continue
        }
        lassign [dict get $pin_channels $pair] left right
        set gap [expr {min($gap, max(0.0, $left - $channel_tolerance - $x, $x - $right - $channel_tolerance))}]
      }
      if {$y < $lower_row - $channel_tolerance || $y > $north + $channel_tolerance} {
        set gap [expr {max($gap, 1e-3)}]
      }
      if {$gap == 0.0} {
        incr inside
      } else {
        set farthest [expr {max($farthest, $gap)}]
      }
    }
    station_line "group $group $register register" [spread $flops] \
      [format ", %d in a pin channel, farthest %.1f um out" $inside $farthest]
    if {$inside < [llength $flops]} {
      lappend failures [format "group %s %s register has %d of %d flops outside its pin channels, up to %.1f um away" \
        $group $register [expr {[llength $flops] - $inside}] [llength $flops] $farthest]
    }
  }
}

# South centre: the arbiter's command register and the staging registers of both channels
set south_stations [list "arbiter command register" [instances {buffer\.arbiter\.command_}]]
foreach channel {0 1} {
  lappend south_stations "channel $channel staging" [instances "channels\\\[$channel\\\]\\.upstream\\.stage\\.stage_data"]
}
foreach {name flops} $south_stations {
  set figures [spread $flops]
  set offset [expr {([dict get $figures x] - $centre) / $core_width}]
  station_line $name $figures [format ", %+.1f%% of the width from the centre" [expr {100 * $offset}]]
  if {abs($offset) > $centre_tolerance} {
    lappend failures [format "%s centred %+.1f%% of the width from the centre, plan within %.0f%%" $name \
      [expr {100 * $offset}] [expr {100 * $centre_tolerance}]]
  }
  if {[dict get $figures top] > $lower_row} {
    lappend failures [format "%s reaches y = %.1f um, above the south band" $name [dict get $figures top]]
  }
}

# Write bus station in the north band
set flops [instances {buffer\.station_data}]
set figures [spread $flops]
station_line "write bus station" $figures
if {[dict get $figures bottom] < $north} {
  lappend failures [format "write bus station reaches y = %.1f um, below the north band" [dict get $figures bottom]]
}
puts ""

# Nets of a bus: from the outputs of its start registers through any logic to the next register,
# macro or port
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

# Wire length in um by layer and direction, and by part of the floorplan
proc add_wires {net part_of} {
  upvar lengths lengths
  upvar #0 dbu dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set width [expr {([$shape xMax] - [$shape xMin]) / $dbu}]
    set height [expr {([$shape yMax] - [$shape yMin]) / $dbu}]
    set direction [expr {$width >= $height ? "east-west" : "north-south"}]
    set part [{*}$part_of [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]]
    set key [list $part [[$shape getTechLayer] getName] $direction]
    set sum [expr {[dict exists $lengths $key] ? [dict get $lengths $key] : 0.0}]
    dict set lengths $key [expr {$sum + max($width, $height)}]
  }
}

proc part_band {y} {
  upvar #0 lower_row lower_row north north
  expr {$y < $lower_row ? "south band" : ($y < $north ? "macro rows" : "north band")}
}

# Routed length of a net in um, every branch counted
proc net_length {net} {
  upvar #0 dbu dbu
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $dbu}
}

proc report_bus {name starts part_of {extra_nets {}}} {
  upvar #0 repeater_spacing spacing
  set nets [concat [bus_nets $starts] $extra_nets]
  set lengths {}
  set longest 0.0
  set long 0
  set repeaters 0
  set total 0.0
  foreach net $nets {
    add_wires $net $part_of
    set length [net_length $net]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
    if {$length > $spacing} {
      incr long
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      incr repeaters
    }
  }
  puts [format "bus %-22s %5d nets, %6.0f um routed, %4d repeaters, longest routed net %.1f um, %d nets over %.0f um" \
    $name [llength $nets] $total $repeaters $longest $long $spacing]
  set parts [lsort -unique [lmap key [dict keys $lengths] {lindex $key 0}]]
  foreach part $parts {
    set sum 0.0
    dict for {key value} $lengths {
      if {[lindex $key 0] eq $part} {
        set sum [expr {$sum + $value}]
      }
    }
    set shares {}
    foreach key [lsort -index 1 [dict keys $lengths]] {
      if {[lindex $key 0] ne $part} {
        continue
      }
      set value [dict get $lengths $key]
      if {$value >= 0.01 * $sum} {
        lappend shares [format "%s %s %.0f%%" [lindex $key 1] [lindex $key 2] [expr {100 * $value / $sum}]]
      }
    }
    puts [format "bus %-22s %-10s %7.0f um: %s" $name $part $sum [join $shares ", "]]
  }
  return $lengths
}

# Layers and repeaters of each bus
# The pass-through also takes the nets from its west pins to the first stage.
set input_nets {}
foreach bterm [$block getBTerms] {
  if {[string match ds_in_* [$bterm getName]]} {
    lappend input_nets [$bterm getNet]
  }
}
set passthrough [report_bus "pass-through" [instances {downstream\.stage_}] part_band $input_nets]
set read_bus [report_bus "group and side read bus" [instances {buffer\.groups\[\d+\]\.group\.capture\[}] part_band]
set command_bus [report_bus "command bus" [instances {buffer\.arbiter\.command_}] part_band]
set write_bus [report_bus "write bus" [instances {buffer\.station_data}] part_band]

# Pass-through on M6 east-west
set east_west 0.0
set on_m6 0.0
dict for {key value} $passthrough {
  if {[lindex $key 2] eq "east-west"} {
    set east_west [expr {$east_west + $value}]
    if {[lindex $key 1] eq "M6"} {
      set on_m6 [expr {$on_m6 + $value}]
    }
  }
}
puts [format "pass-through: %.0f%% of its east-west wire is on M6 (plan: mainly M6)" \
  [expr {100 * $on_m6 / max($east_west, 1e-9)}]]

# Pass-through pins
set pin_layers {}
set pin_low 1e9
set pin_high -1e9
foreach bterm [$block getBTerms] {
  if {![regexp {^ds_(in|out)_} [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pin_layers [[$box getTechLayer] getName]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set pin_low [expr {min($pin_low, $y)}]
      set pin_high [expr {max($pin_high, $y)}]
    }
  }
}
puts [format "pass-through pins: %s, y %.1f to %.1f um (upper macro row %.1f to %.1f um)" \
  [join [lmap {layer count} $pin_layers {format "%d on %s" $count $layer}] ", "] $pin_low $pin_high \
  $upper_row [expr {$upper_row + $::macro_height}]]

# Signals on the power layers
set allowed {M1 M2 M3 M4 M5 M6 M7}
set stray 0
set stray_nets {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer ni $allowed && [string match M* $layer]} {
        incr stray
        if {[llength $stray_nets] < 5 && [$net getName] ni $stray_nets} {
          lappend stray_nets [$net getName]
        }
      }
    }
  }
}
puts [format "signal layers: %d signal nets, %d shapes above M7%s" $signal_nets $stray \
  [expr {$stray ? " on [join $stray_nets {, }]" : ""}]]
if {$stray} {
  lappend failures "$stray signal shapes on M8 or M9, first on [join $stray_nets {, }]"
}

puts ""
foreach failure $failures {
  puts "FAIL bus plan: $failure"
}
if {![llength $failures]} {
  puts "bus plan: PASS, every station in its region and no signal above M7"
}
