# Legal slots for held registers: sites of the rows, clear of tap cells and of fixed cells
# Every slot starts on a site of its row and spans whole sites, and the register takes the
# row's orientation, so a register held there is already legal and legalization has no
# reason to move it.

# Free intervals of each row in database units, keyed by the row's bottom edge. An interval
# is {start end site_width row_height row_origin orientation}. With "hard", soft blockages
# leave their rows free.
proc free_rows {{blockages all}} {
  set block [ord::get_db_block]
  set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lassign [$row getOrigin] origin
    dict lappend free [$box yMin] \
      [list [$box xMin] [$box xMax] [$site getWidth] [$site getHeight] $origin [$row getOrient]]
  }

  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend blocked [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {$blockages eq "all" || ![$blockage isSoft]} {
      lappend blocked [$blockage getBBox]
    }
  }

  set row_ys [lsort -integer [dict keys $free]]
  foreach box $blocked {
    set first [lsearch -sorted -integer -bisect $row_ys [$box yMin]]
    foreach y [lrange $row_ys [expr {max($first, 0)}] end] {
      if {$y >= [$box yMax]} {
        break
      }
      set intervals [dict get $free $y]
      if {[$box yMin] < $y + [lindex $intervals 0 3]} {
        dict set free $y [cut_interval $intervals [$box xMin] [$box xMax]]
      }
    }
  }
  set ::site_free $free
}

# Intervals of a row less the span from left to right
proc cut_interval {intervals left right} {
  set kept {}
  foreach interval $intervals {
    lassign $interval start end
    if {$right <= $start || $left >= $end} {
      lappend kept $interval
      continue
    }
    if {$left > $start} {
      lappend kept [lreplace $interval 1 1 $left]
    }
    if {$right < $end} {
      lappend kept [lreplace $interval 0 0 $right]
    }
  }
  return $kept
}

# Slots for cells up to a given width (um) in the rows whose bottom edge lies from bottom to
# top (um), between left and right (um), each as {x y} in database units
proc free_slots {left right bottom top width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left [expr {round($left * $dbu)}]
  set right [expr {round($right * $dbu)}]
  set bottom [expr {round($bottom * $dbu)}]
  set top [expr {round($top * $dbu)}]
  set width [expr {round($width * $dbu)}]
  set slots {}
  dict for {y intervals} $::site_free {
    if {$y < $bottom || $y > $top} {
      continue
    }
    foreach interval $intervals {
      lassign $interval start end site height origin
      set span [expr {(($width + $site - 1) / $site) * $site}]
      set x [expr {max($start, $left)}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      while {$x + $span <= min($end, $right)} {
        lappend slots [list $x $y]
        incr x $span
      }
    }
  }
  return $slots
}

# Slots nearest to a point (um), as many as asked, or an error if the region has too few
proc nearest_slots {slots count x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $slots] < $count} {
    error "sites: $count slots asked near ($x, $y) um, [llength $slots] free"
  }
  set ranked {}
  foreach slot $slots {
    lassign $slot slot_x slot_y
    lappend ranked [list [expr {abs($slot_x / $dbu - $x) + abs($slot_y / $dbu - $y)}] $slot]
  }
  lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}
}

# Holds an instance in a slot, in its row's orientation, and takes the slot's span out of the row.
# The mark tells later steps that the instance is legal where it stands.
proc hold_in_slot {inst slot width} {
  lassign $slot x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set intervals [dict get $::site_free $y]
  set orient ""
  foreach interval $intervals {
    lassign $interval start end site height origin row_orient
    if {$x >= $start && $x < $end} {
      set orient $row_orient
    }
  }
  if {$orient eq ""} {
    error "sites: slot ($x, $y) is not free"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {[odb::dbBoolProperty_find $inst held_in_slot] eq "NULL"} {
    odb::dbBoolProperty_create $inst held_in_slot 1
  }
  dict set ::site_free $y [cut_interval $intervals $x [expr {$x + round($width * $dbu)}]]
}
