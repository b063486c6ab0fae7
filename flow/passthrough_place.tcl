# Pass-through stations
# The three register stages of the downstream bus sit in the bottom rows of the north band at
# 28%, 50% and 72% of the block's length, each stage's bits in the order of the pins, so that
# every hop of the bus is about a quarter of the length. They are held there through global
# placement and legalized with the rest.
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] repeaters.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bands [floorplan_bands]
dict with bands {}

# First flip-flop behind a net, through buffers and inverters
proc next_flop {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set through ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[is_repeater $inst]} {
        set through [$inst findITerm Y]
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# Port reached from a net, through buffers and inverters
proc next_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set through ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [is_repeater [$term getInst]]} {
        set through [[$term getInst] findITerm Y]
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# Bits from north to south, as the pins stand on the west edge
set bits {}
foreach bterm [$block getBTerms] {
  if {[string match ds_in_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend bits [list [$bterm getName] [expr {[$box yMin] / $dbu}]]
  }
}
set bits [lsort -real -decreasing -index 1 $bits]

set stages {}
foreach bit $bits {
  set name [lindex $bit 0]
  set net [[$block findBTerm $name] getNet]
  set chain {}
  for {set stage 0} {$stage < 3} {incr stage} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "pass-through: $name has [llength $chain] register stages, expected 3"
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  set out [string map {ds_in_ ds_out_} $name]
  if {[next_port $net] ne $out} {
    error "pass-through: the third stage of $name does not drive $out"
  }
  lappend stages $chain
}

# Station rows: the first 8 rows of the north band that run the whole width of the core
set rows 8
set bottom ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [expr {[$box yMin] / $dbu}]
  if {$row_y >= $north && [$box xMax] - [$box xMin] >= 0.9 * ($x1 - $x0) * $dbu && ($bottom eq "" || $row_y < $bottom)} {
    set bottom $row_y
    set row_height [expr {[$box yMax] / $dbu - $row_y}]
  }
}
set top [expr {$bottom + ($rows - 1) * $row_height}]

# Slot width: the widest scan flip-flop that repair may choose, and one site to spare
set slot_width 0.0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match SDFH* [$master getName]]} {
      set slot_width [expr {max($slot_width, [$master getWidth] / $dbu)}]
    }
  }
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set slot_width [expr {$slot_width + $site_width}]

# Each stage's bits in the order of the pins, column by column, on legal sites between the
# tap cells
source [file join [file dirname [info script]] sites.tcl]
free_rows
set core_width [expr {$x1 - $x0}]
set half_span [expr {[llength $stages] / $rows * $slot_width}]
foreach stage {0 1 2} share {0.28 0.50 0.72} {
  set centre [expr {$x0 + $share * $core_width}]
  set slots [free_slots [expr {$centre - $half_span}] [expr {$centre + $half_span}] $bottom $top $slot_width]
  set chosen [nearest_slots $slots [llength $stages] $centre [expr {($bottom + $top) / 2}]]
  set pitch [expr {$slot_width * $dbu}]
  set keyed [lmap slot $chosen {list [expr {round([lindex $slot 0] / $pitch)}] [lindex $slot 1] $slot}]
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  foreach chain $stages slot $ordered {
    hold_in_slot [lindex $chain $stage] $slot $slot_width
  }
}
puts [format "pass-through: %d bits in 3 stations, rows from %.2f to %.2f um" [llength $stages] $bottom $top]
