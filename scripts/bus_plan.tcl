# Routed layout against the bus plan: every row of the plan's station and wire tables
source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir bands.tcl]
source [file join $flow_dir repeaters.tcl]
source [file join $flow_dir buses.tcl]
read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bands [floorplan_bands]
dict with bands {}
set centre [expr {($x0 + $x1) / 2.0}]
set failures {}
set unresolved 0

# Simple table that follows a label line of the plan, as a list of rows of cells
proc plan_table {path label} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set start [lsearch -exact $lines ".. _$label:"]
  if {$start < 0} {
    error "bus plan: no table $label in $path"
  }
  set borders 0
  set rows {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^=[= ]+$} $line]} {
      if {!$borders} {
        set columns {}
        foreach match [regexp -all -indices -inline {=+} $line] {
          lappend columns [lindex $match 0]
        }
      }
      incr borders
      if {$borders == 3} {
        break
      }
      continue
    }
    if {$borders != 2 || [string trim $line] eq ""} {
      continue
    }
    set cells {}
    foreach first $columns next [lrange $columns 1 end] {
      set last [expr {$next eq "" ? "end" : $next - 1}]
      lappend cells [string trim [string range $line $first $last] " `"]
    }
    lappend rows $cells
  }
  if {![llength $rows]} {
    error "bus plan: table $label has no rows"
  }
  return $rows
}

set plan [file join [file dirname [info script]] .. doc plan.rst]
set station_rows [plan_table $plan bus-stations]
set wire_rows [plan_table $plan bus-wires]

# Rows by name: the bottom of the first and the top of the last
proc row_span {first last} {
  set block [ord::get_db_block]
  set low ""
  set high ""
  foreach row [$block getRows] {
    set name [$row getName]
    if {[regexp "^${first}(_\\d+)?\$" $name]} {
      set low [[$row getBBox] yMin]
    }
    if {[regexp "^${last}(_\\d+)?\$" $name]} {
      set high [[$row getBBox] yMax]
    }
  }
  if {$low eq "" || $high eq ""} {
    error "bus plan: no rows $first to $last"
  }
  list $low $high
}

# Rows by name that an instance stands in
proc row_of {inst} {
  set block [ord::get_db_block]
  set y [[$inst getBBox] yMin]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      regexp {^(ROW_\d+)} [$row getName] -> name
      return $name
    }
  }
  return "off rows"
}

proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

# Registers whose plain name begins with a prefix
proc registers {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string first $prefix [plain $inst]] == 0} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "bus plan: no register begins with $prefix"
  }
  return $found
}

# Stations
puts "Bus plan check of $::env(STAGE_ODB)"
puts ""
puts [format "%-26s %5s  %-17s %-17s  %-22s %-22s  %-17s %-9s %s" station cells "planned rows" "measured rows" \
  "planned x um" "measured x um" "planned centre" measured result]
foreach row $station_rows {
  lassign $row name prefix rows x_ranges centre_plan
  set flops [registers $prefix]
  lassign [split $rows "-"] first_row last_row
  lassign [row_span $first_row $last_row] low high
  set ranges {}
  foreach range [split [string map {" " ""} $x_ranges] ","] {
    lappend ranges [lmap value [split $range "-"] {expr {round($value * $dbu)}}]
  }

  set outside 0
  set sum 0.0
  set left 1e12
  set right -1e12
  set bottom_row ""
  set top_row ""
  set lowest 1e12
  set highest -1e12
  foreach flop $flops {
    set box [$flop getBBox]
    set inside_x 0
    foreach range $ranges {
      lassign $range from to
      if {[$box xMin] >= $from && [$box xMax] <= $to} {
        set inside_x 1
      }
    }
    if {!$inside_x || [$box yMin] < $low || [$box yMax] > $high} {
      incr outside
    }
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    if {[$box yMin] < $lowest} {
      set lowest [$box yMin]
      set bottom_row [row_of $flop]
    }
    if {[$box yMin] > $highest} {
      set highest [$box yMin]
      set top_row [row_of $flop]
    }
  }
  set measured_centre [expr {$sum / [llength $flops] / $dbu}]
  set result PASS
  if {$outside} {
    set result FAIL
    lappend failures [format "%s has %d of %d registers outside rows %s and x %s um" $name $outside \
      [llength $flops] $rows $x_ranges]
  }
  set centre_text "-"
  if {$centre_plan ne "-"} {
    regexp {([\d.]+)\s*\+-\s*([\d.]+)} $centre_plan -> planned tolerance
    set centre_text [format "%.1f" $measured_centre]
    if {abs($measured_centre - $planned) > $tolerance} {
      set result FAIL
      lappend failures [format "%s centred at x = %.1f um, planned %s um" $name $measured_centre $centre_plan]
    }
  }
  puts [format "%-26s %5d  %-17s %-17s  %-22s %-22s  %-17s %-9s %s" $name [llength $flops] $rows \
    "$bottom_row-$top_row" $x_ranges [format "%.1f-%.1f" [expr {$left / $dbu}] [expr {$right / $dbu}]] \
    $centre_plan $centre_text $result]
}
puts ""

# Whether a point lies on a segment, and its nearest point on the centre line
proc touches {segment x y} {
  lassign $segment layer xa ya xb yb half
  expr {$x >= min($xa, $xb) - $half && $x <= max($xa, $xb) + $half && \
    $y >= min($ya, $yb) - $half && $y <= max($ya, $yb) + $half}
}
proc project {segment x y} {
  lassign $segment layer xa ya xb yb
  if {$ya == $yb} {
    return [list [expr {min(max($x, min($xa, $xb)), max($xa, $xb))}] $ya]
  }
  list $xa [expr {min(max($y, min($ya, $yb)), max($ya, $yb))}]
}

# Routed length from the driver of a net to its farthest load, along the wire. Wire segments
# and vias become a graph on their centre lines, and each pin joins the wire points inside
# its shapes. Returns "" if a load cannot be reached, so that the caller falls back to the
# whole length of the net.
proc farthest_load {net} {
  set wire [$net getWire]
  set segments {}
  set vias {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
        [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    if {$width >= $height} {
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      lappend segments [list $layer [expr {[$shape xMin] + $height / 2}] $y [expr {[$shape xMax] - $height / 2}] $y \
        [expr {$height / 2}]]
    } else {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      lappend segments [list $layer $x [expr {[$shape yMin] + $width / 2}] $x [expr {[$shape yMax] - $width / 2}] \
        [expr {$width / 2}]]
    }
  }

  # Points on each segment: its ends, the ends of other segments and the vias that touch it
  set points {}
  set index 0
  foreach segment $segments {
    lassign $segment layer xa ya xb yb
    dict lappend points $index [list $xa $ya] [list $xb $yb]
    incr index
  }
  set edges {}
  set index 0
  foreach segment $segments {
    set other 0
    foreach candidate $segments {
      if {$other != $index && [lindex $candidate 0] eq [lindex $segment 0]} {
        foreach {x y} [lrange $candidate 1 4] {
          if {[touches $segment $x $y]} {
            set point [project $segment $x $y]
            dict lappend points $index $point
            lappend edges [list "[lindex $segment 0] $point" "[lindex $segment 0] $x $y" 0]
          }
        }
      }
      incr other
    }
    incr index
  }
  set via_nodes {}
  foreach via $vias {
    lassign $via bottom top x y
    set joined [list "via $x $y"]
    set index 0
    foreach segment $segments {
      if {[lindex $segment 0] in [list $bottom $top] && [touches $segment $x $y]} {
        set point [project $segment $x $y]
        dict lappend points $index $point
        lappend joined "[lindex $segment 0] $point"
      }
      incr index
    }
    foreach node [lrange $joined 1 end] {
      lappend edges [list [lindex $joined 0] $node 0]
    }
    lappend via_nodes [list [lindex $joined 0] $x $y]
  }
  set index 0
  foreach segment $segments {
    set layer [lindex $segment 0]
    set sorted [lsort -unique [lmap point [dict get $points $index] {format "%012d %012d" {*}$point}]]
    set previous ""
    foreach point $sorted {
      scan $point "%d %d" x y
      if {$previous ne ""} {
        lassign $previous px py
        lappend edges [list "$layer $px $py" "$layer $x $y" [expr {abs($x - $px) + abs($y - $py)}]]
      }
      set previous [list $x $y]
    }
    incr index
  }

  # Pins join the vias and wire ends that stand on their shapes
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    foreach item $via_nodes {
      lassign $item node x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend edges [list $pin $node 0]
      }
    }
    foreach segment $segments {
      foreach {x y} [lrange $segment 1 4] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend edges [list $pin "[lindex $segment 0] $x $y" 0]
        }
      }
    }
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return ""
  }

  # Shortest distances from the driver
  set next {}
  foreach edge $edges {
    lassign $edge a b length
    dict lappend next $a [list $b $length]
    dict lappend next $b [list $a $length]
  }
  set distance [dict create $driver 0]
  set queue [list [list 0 $driver]]
  while {[llength $queue]} {
    set queue [lsort -integer -index 0 $queue]
    lassign [lindex $queue 0] here node
    set queue [lrange $queue 1 end]
    if {$here > [dict get $distance $node] || ![dict exists $next $node]} {
      continue
    }
    foreach item [dict get $next $node] {
      lassign $item neighbour length
      set there [expr {$here + $length}]
      if {![dict exists $distance $neighbour] || $there < [dict get $distance $neighbour]} {
        dict set distance $neighbour $there
        lappend queue [list $there $neighbour]
      }
    }
  }
  set farthest 0
  foreach load $loads {
    if {![dict exists $distance $load]} {
      return ""
    }
    set farthest [expr {max($farthest, [dict get $distance $load])}]
  }
  return $farthest
}

proc part_band {y} {
  upvar #0 lower_row lower_row north north
  expr {$y < $lower_row ? "south band" : ($y < $north ? "macro rows" : "north band")}
}

# Wire length by layer and direction of a set of nets, the east-west wire by band, and the
# longest wire from a driver to a load
proc wire_figures {nets} {
  upvar #0 dbu dbu
  set lengths {}
  set longest 0.0
  set longest_name ""
  set repeaters 0
  set bands {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set length [expr {[$wire getLength] / $dbu}]
    if {$length > $longest} {
      set farthest [farthest_load $net]
      if {$farthest eq ""} {
        incr ::unresolved
      } else {
        set length [expr {$farthest / $dbu}]
      }
      if {$length > $longest} {
        set longest $length
        set longest_name [$net getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      incr repeaters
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
      set direction [expr {$width >= $height ? "EW" : "NS"}]
      set layer [[$shape getTechLayer] getName]
      set sum [expr {[dict exists $lengths $layer $direction] ? [dict get $lengths $layer $direction] : 0.0}]
      dict set lengths $layer $direction [expr {$sum + max($width, $height)}]
      if {$direction eq "EW"} {
        set band [part_band [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]]
        dict set bands $band [expr {([dict exists $bands $band] ? [dict get $bands $band] : 0.0) + $width}]
      }
    }
  }
  dict create lengths $lengths longest $longest longest_name $longest_name repeaters $repeaters bands $bands
}

# The read bus split by where each net's driver stands: the nets that load the staging
# registers are the merge, the others belong to the group read bus in the macro rows or to
# the side bus of their half of the south band
proc read_part {net} {
  upvar #0 lower_row lower_row centre centre dbu dbu
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {channels*.upstream.stage.stage_data*} [plain [$iterm getInst]]]} {
      return merge
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return merge
  }
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y >= $lower_row} {
    return group
  }
  expr {$x < $centre ? "west" : "east"}
}

set net_sets {}
foreach bus {pass-through write command} {
  dict set net_sets $bus [bus_net_list $bus]
}
foreach net [bus_net_list read] {
  dict lappend net_sets "read [read_part $net]" $net
}

# Width of each bus in bits, from its registers
proc bus_width {nets_name} {
  switch -glob $nets_name {
    pass-through { llength [registers downstream.stage_west] }
    write { llength [registers buffer.station_data] }
    command { expr {[llength [registers buffer.arbiter.command_]] / 4} }
    read* { llength [registers channels[0].upstream.stage.stage_data] }
  }
}

puts [format "%-16s %5s %5s  %-8s %-8s %7s %7s %7s  %9s %9s %9s  %s" bus width nets "EW" "NS" \
  "on plan" "EW" "NS" spacing limit longest result]
set measured_layers {}
foreach row $wire_rows {
  lassign $row name width nets_name east_west north_south on_plan spacing limit
  set nets [dict get $net_sets $nets_name]
  set figures [wire_figures $nets]
  set lengths [dict get $figures lengths]
  set totals {EW 0.0 NS 0.0}
  set planned_totals {EW 0.0 NS 0.0}
  dict for {layer directions} $lengths {
    dict for {direction length} $directions {
      dict set totals $direction [expr {[dict get $totals $direction] + $length}]
      set planned_layers [expr {$direction eq "EW" ? $east_west : $north_south}]
      if {$layer in [split $planned_layers " "]} {
        dict set planned_totals $direction [expr {[dict get $planned_totals $direction] + $length}]
      }
    }
  }
  set share_ew [expr {100.0 * [dict get $planned_totals EW] / max([dict get $totals EW], 1e-9)}]
  set share_ns [expr {100.0 * [dict get $planned_totals NS] / max([dict get $totals NS], 1e-9)}]
  set minimum [string trimright $on_plan "%"]
  set longest [dict get $figures longest]
  set measured_width [bus_width $nets_name]

  set result PASS
  if {$measured_width != $width} {
    set result FAIL
    lappend failures [format "%s is %d bits wide, planned %s" $name $measured_width $width]
  }
  foreach direction {EW NS} share [list $share_ew $share_ns] {
    if {$share < $minimum} {
      set result FAIL
      lappend failures [format "%s keeps %.1f%% of its %s wire on %s, planned at least %s" $name $share \
        $direction [expr {$direction eq "EW" ? $east_west : $north_south}] $on_plan]
    }
  }
  if {$longest > $limit} {
    set result FAIL
    lappend failures [format "%s has a net of %.1f um between two cells (%s), limit %s um" $name $longest \
      [dict get $figures longest_name] $limit]
  }
  puts [format "%-16s %5d %5d  %-8s %-8s %6s%% %6.1f%% %6.1f%%  %9s %9s %9.1f  %s" $name $measured_width \
    [llength $nets] $east_west $north_south $minimum $share_ew $share_ns $spacing $limit $longest $result]

  set total [expr {[dict get $totals EW] + [dict get $totals NS]}]
  set layer_text {}
  foreach layer [lsort [dict keys $lengths]] {
    foreach direction {EW NS} {
      if {[dict exists $lengths $layer $direction]} {
        set share [expr {100.0 * [dict get $lengths $layer $direction] / max($total, 1e-9)}]
        if {$share >= 0.5} {
          lappend layer_text [format "%s %s %.0f%%" $layer $direction $share]
        }
      }
    }
  }
  set band_figures [dict get $figures bands]
  set band_text [lmap band {"north band" "macro rows" "south band"} {
    format "%s %.0f%%" $band [expr {100.0 * ([dict exists $band_figures $band] ? [dict get $band_figures $band] : 0.0) \
      / max([dict get $totals EW], 1e-9)}]
  }]
  dict set measured_layers $name [format "%.0f um, %d repeaters: %s; east-west wire in the %s" $total \
    [dict get $figures repeaters] [join $layer_text ", "] [join $band_text ", "]]
}
puts "longest: routed length from the driver to its farthest load, or the whole net where the wire\
  could not be followed ($unresolved nets)"
puts ""
dict for {name text} $measured_layers {
  puts [format "layers %-16s %s" $name $text]
}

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
  puts "bus plan: PASS, [llength $station_rows] stations and [llength $wire_rows] buses within the plan's tolerances"
}
