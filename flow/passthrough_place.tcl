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

set rows 8
set row_height 0.27
set column_pitch 1.62
set columns [expr {([llength $stages] + $rows - 1) / $rows}]
set bottom $y1
foreach row [$block getRows] {
  set row_y [expr {[[$row getBBox] yMin] / $dbu}]
  if {$row_y >= $north && $row_y < $bottom} {
    set bottom $row_y
  }
}
set core_width [expr {$x1 - $x0}]
foreach stage {0 1 2} share {0.28 0.50 0.72} {
  set left [expr {$x0 + round(($share * $core_width - $columns * $column_pitch / 2) / 0.054) * 0.054}]
  set index 0
  foreach chain $stages {
    set x [expr {$left + ($index / $rows) * $column_pitch}]
    set y [expr {$bottom + ($index % $rows) * $row_height}]
    set flop [lindex $chain $stage]
    $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $flop setPlacementStatus FIRM
    incr index
  }
}
puts "pass-through: [llength $stages] bits in 3 stations"
