# Spare cells for fixes in metal, and the metal revision ties
# Each cluster stands in free sites near its centre, held FIXED from here on, with every input
# on a tie-low net of its own and every output open. Spare flip-flops are scan flip-flops on
# the root clock and scan_en, so the chains and the clock tree take them in like any other.
# The plan's section "Spare cells" derives the mix, the count and the spread.
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] sites.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bands [floorplan_bands]
dict with bands {}

# Mixes
# A fix cluster can take release 1.1's change of one grant executor: a 16-bit select of the
# room, the margin gated by a flag, a 3-bit count with its clear and compare, and 4 registers.
set fix_mix {
  SDFHx1_ASAP7_75t_L 8 AO22x1_ASAP7_75t_L 16 AND2x2_ASAP7_75t_L 24 NAND2x1_ASAP7_75t_L 8
  NOR2x1_ASAP7_75t_L 8 INVx1_ASAP7_75t_L 8 OR2x2_ASAP7_75t_L 4 XOR2x1_ASAP7_75t_L 4
  AOI21x1_ASAP7_75t_L 4 OAI21x1_ASAP7_75t_L 4 BUFx4_ASAP7_75t_L 4
}
set spread_mix {
  SDFHx1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 4 AND2x2_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4 INVx1_ASAP7_75t_L 4 OR2x2_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# One tie cell serves at most this many spare inputs
set tie_inputs 16

# A spare stays this far from held station registers and port registers (um)
set station_margin 3.0

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp "^$pattern" [plain_name $inst]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "spares: no register matches $pattern"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}

# Free sites
# The soft blockages of the macro row gap do not count, because spares there take no tracks
# until a fix uses them.
free_rows hard
# Keep-out areas: pin channels over both macro rows, and held registers with a margin
set keep_out {}
set macro_edges {}
foreach macro [$block getInsts] {
  if {![regexp {groups\[(\d+)\]\.group\.macros\[(\d+)\]} [plain_name $macro] -> group index]} {
    continue
  }
  set box [$macro getBBox]
  set key "$group [expr {$index / 4}]"
  if {[$macro getOrient] eq "MY"} {
    dict lappend macro_edges $key left [$box xMax]
  } else {
    dict lappend macro_edges $key right [$box xMin]
  }
}
set row_bottom [expr {round($lower_row * $dbu)}]
set row_top [expr {round($north * $dbu)}]
dict for {key edges} $macro_edges {
  set left -1
  set right -1
  foreach {side value} $edges {
    if {$side eq "left"} {
      set left [expr {max($left, $value)}]
    } elseif {$right < 0 || $value < $right} {
      set right $value
    }
  }
  lappend keep_out [list $left $row_bottom $right $row_top]
}
if {[llength $keep_out] != 8} {
  error "spares: found [llength $keep_out] pin channels, expected 8"
}
set margin [expr {round($station_margin * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Keep-out boxes binned by 10 um columns, for a quick test of each slot
set ::bin [expr {round(10.0 * $dbu)}]
set ::keep_out_bins {}
foreach box $keep_out {
  lassign $box box_left box_bottom box_right box_top
  for {set column [expr {$box_left / $::bin}]} {$column <= $box_right / $::bin} {incr column} {
    dict lappend ::keep_out_bins $column $box
  }
}

proc kept_out {x y width height} {
  set column [expr {$x / $::bin}]
  foreach key [list $column [expr {$column + 1}]] {
    if {![dict exists $::keep_out_bins $key]} {
      continue
    }
    foreach box [dict get $::keep_out_bins $key] {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
        return 1
      }
    }
  }
  return 0
}

# The free slot nearest to a point (um) for a cell of a width (um), in a window that grows
# until one is found
proc spare_slot {x y width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set span [expr {round($width * $dbu)}]
  for {set reach 4.0} {$reach < 80.0} {set reach [expr {$reach * 1.5}]} {
    set slots {}
    foreach slot [free_slots [expr {$x - $reach}] [expr {$x + $reach}] \
                    [expr {$y - $reach / 2}] [expr {$y + $reach / 2}] $width] {
      lassign $slot slot_x slot_y
      if {![kept_out $slot_x $slot_y $span $row_height]} {
        lappend slots $slot
      }
    }
    if {[llength $slots]} {
      return [lindex [nearest_slots $slots 1 $x $y] 0]
    }
  }
  error "spares: no free slot near ($x, $y) um"
}

# Places a cell in a slot, in its row's orientation, fixed, and takes the span out of the row
proc fix_in_slot {inst slot} {
  lassign $slot x y
  set orient ""
  set intervals [dict get $::site_free $y]
  foreach interval $intervals {
    lassign $interval start end site height origin row_orient
    if {$x >= $start && $x < $end} {
      set orient $row_orient
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set site [lindex $intervals 0 2]
  dict set ::site_free $y [cut_interval $intervals [expr {$x - $site}] \
    [expr {$x + [[$inst getMaster] getWidth] + $site}]]
}

# Placement density after global placement, in bins of 5 um: the area of the movable cells
# over the free site area of the bin
set ::density_bin 5.0
set site_area [dict create]
dict for {row_y intervals} $::site_free {
  foreach interval $intervals {
    lassign $interval start end site height
    for {set left $start} {$left < $end} {incr left $site} {
      set key [list [expr {int($left / $dbu / $::density_bin)}] [expr {int($row_y / $dbu / $::density_bin)}]]
      dict incr site_area $key [expr {$site * $height}]
    }
  }
}
set cell_area [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] cell_x cell_y
  set master [$inst getMaster]
  set key [list [expr {int($cell_x / $dbu / $::density_bin)}] [expr {int($cell_y / $dbu / $::density_bin)}]]
  dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
}
set ::bin_density [dict create]
set full_bin [expr {($::density_bin * $dbu) ** 2}]
dict for {key area} $site_area {
  if {$area < 0.5 * $full_bin} {
    continue
  }
  set used 0
  if {[dict exists $cell_area $key]} {
    set used [dict get $cell_area $key]
  }
  dict set ::bin_density $key [expr {double($used) / $area}]
}

# The least dense bin within a radius (um) of a point, with 0.004 of density for each um of
# distance, so that a cluster moves at most a few bins to find room
proc quiet_centre {x y radius} {
  set best_score 1e9
  set best [list $x $y]
  dict for {key density} $::bin_density {
    lassign $key column row
    set centre_x [expr {($column + 0.5) * $::density_bin}]
    set centre_y [expr {($row + 0.5) * $::density_bin}]
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$distance > $radius} {
      continue
    }
    set score [expr {$density + 0.004 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $centre_x $centre_y]
    }
  }
  return $best
}

# Clusters: name, centre (um) and mix
# Fix clusters sit at the registers of each grant executor and of the envelope scheduler.
# Spread clusters stand at the middle of each quarter of the width, in the south band, the
# north band and the macro row gap, where each quarter's middle falls between the two pairs
# of a group.
set clusters {}
foreach {name pattern} {
  ch0 {channels\[0\]\.upstream\.executor\.}
  ch1 {channels\[1\]\.upstream\.executor\.}
  sched {scheduler\.}
} {
  lappend clusters $name [centroid $pattern] $fix_mix
}
set gap_y [expr {($lower_row + $::macro_height + $upper_row) / 2}]
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$x0 + ($k + 0.5) * ($x1 - $x0) / 4}]
  lappend clusters south_$k [list $x [expr {($y0 + $lower_row) / 2}]] $spread_mix
  lappend clusters north_$k [list $x [expr {($north + $y1) / 2}]] $spread_mix
  lappend clusters gap_$k [list $x $gap_y] $spread_mix
}

# A cluster may leave its centre by this much (um) for a quieter place
set cluster_radius 20.0

set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set total 0
set flops 0
foreach {name centre mix} $clusters {
  lassign [quiet_centre {*}$centre $cluster_radius] x y

  # The bin counts as full from now on, so that the next cluster finds a place of its own
  set key [list [expr {int($x / $::density_bin)}] [expr {int($y / $::density_bin)}]]
  dict set ::bin_density $key 1.0
  set cells {}
  dict for {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master [format "spare_%s_%s_%02d" $name $master_name $index]]
      fix_in_slot $inst [spare_slot $x $y [expr {[$master getWidth] / $dbu}]]
      lappend cells $inst
    }
  }

  # Tie-low cells, one for each group of inputs
  set inputs {}
  foreach inst $cells {
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set pin [[$term getMTerm] getName]
      if {$pin eq "CLK"} {
        $term connect $clock
      } elseif {$pin eq "SE"} {
        $term connect $scan_enable
      } elseif {$pin ne "SI"} {
        lassign [$inst getLocation] input_x input_y
        lappend inputs [list $input_y $input_x $term]
      }
    }
  }

  # Each tie cell takes the inputs of neighbouring spares in one row, so its net stays short.
  set inputs [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $inputs]] {lindex $item 2}]
  set ties [expr {([llength $inputs] + $tie_inputs - 1) / $tie_inputs}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set group [lrange $inputs [expr {$tie * $tie_inputs}] [expr {($tie + 1) * $tie_inputs - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach term $group {
      lassign [[$term getInst] getLocation] term_x term_y
      set sum_x [expr {$sum_x + $term_x}]
      set sum_y [expr {$sum_y + $term_y}]
    }
    set cell [odb::dbInst_create $block $tie_master [format "spare_%s_tie_%d" $name $tie]]
    fix_in_slot $cell [spare_slot [expr {$sum_x / [llength $group] / $dbu}] \
                         [expr {$sum_y / [llength $group] / $dbu}] [expr {[$tie_master getWidth] / $dbu}]]
    set net [odb::dbNet_create $block [format "spare_%s_low_%d" $name $tie]]
    [$cell findITerm L] connect $net
    foreach term $group {
      $term connect $net
    }
    $net setDoNotTouch 1
    $cell setDoNotTouch 1
    lappend cells $cell
  }

  # Gates and ties are never sized or removed; the flip-flops are marked after the clock
  # tree, whose builder refuses a flip-flop that it may not touch.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    } else {
      incr flops
    }
  }
  incr total [llength $cells]
  puts [format "spares: %-8s at (%6.1f, %6.1f) um, %d cells, %d ties" $name $x $y [llength $cells] $ties]
}
puts "spares: $total cells in [expr {[llength $clusters] / 3}] clusters, $flops flip-flops"

# Metal revision ties
# Each bit's tie-low and tie-high cells stand side by side in one slot, next to the gate that
# reads the bit, so that a fix moves one short wire.
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^registers\.revision_ties\.tie\[(\d+)\]\.low$} [plain_name $inst] -> bit]} {
    continue
  }
  set high [$block findInst [string map {.low .high} [$inst getName]]]
  if {$high eq "NULL"} {
    error "spares: revision bit $bit has no tie-high cell"
  }
  set load ""
  foreach term [[[$inst findITerm L] getNet] getITerms] {
    if {[$term getInst] ne $inst} {
      set load [$term getInst]
    }
  }
  if {$load eq ""} {
    error "spares: revision bit $bit is not read"
  }
  lassign [$load getLocation] x y
  set width [expr {([[$inst getMaster] getWidth] + [[$high getMaster] getWidth]) / $dbu}]
  set slot [spare_slot [expr {$x / $dbu}] [expr {$y / $dbu}] $width]
  fix_in_slot $inst $slot
  lassign $slot slot_x slot_y
  set intervals [dict get $::site_free $slot_y]
  $high setOrient [$inst getOrient]
  $high setLocation [expr {$slot_x + [[$inst getMaster] getWidth]}] $slot_y
  $high setPlacementStatus LOCKED
  dict set ::site_free $slot_y [cut_interval $intervals $slot_x [expr {$slot_x + round($width * $dbu)}]]
  $inst setDoNotTouch 1
  $high setDoNotTouch 1
  incr pairs
}
if {$pairs != 4} {
  error "spares: found $pairs metal revision bits, expected 4"
}
puts "spares: $pairs metal revision tie pairs"
