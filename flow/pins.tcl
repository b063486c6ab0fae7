# Pin placement by edge, in the order of the units behind each edge
source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set bands [floorplan_bands]
dict with bands {}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Spread names evenly from start to end along the edge
proc spread {names start end} {
  set count [llength $names]
  set step [expr {($end - $start) / max($count, 1)}]
  set placed {}
  set index 0
  foreach name $names {
    lappend placed $name [expr {$start + ($index + 0.5) * $step}]
    incr index
  }
  return $placed
}

# edge is west, east, north or south; layers alternate from pin to pin
proc place_edge {edge pins layers} {
  upvar bands bands
  set width [dict get $bands die_width]
  set height [dict get $bands die_height]
  set index 0
  foreach {name position} $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set wire [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
    switch $edge {
      west  { set location [list 0 $position]; set size [list 0.2 $wire] }
      east  { set location [list $width $position]; set size [list 0.2 $wire] }
      north { set location [list $position $height]; set size [list $wire 0.2] }
      south { set location [list $position 0]; set size [list $wire 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Pass-through at the height of the upper macro row, in one order on both edges
set passthrough_in [concat [port_bits ds_in_lane0*] [port_bits ds_in_lane1*] [port_bits ds_in_valid*] [port_bits ds_in_align*]]
set passthrough_out [string map {ds_in_ ds_out_} $passthrough_in]
set top [expr {$upper_row + $::macro_height - 1.0}]
set bottom [expr {$upper_row + 1.0}]
place_edge west [spread [lreverse $passthrough_in] $bottom $top] {M4 M6}
place_edge east [spread [lreverse $passthrough_out] $bottom $top] {M4 M6}

# The west neighbor abuts these pins, so they keep the places of release 1.0. Its macro
# rows stood at the closest spacing, so its lower row was higher than ours by the difference.
set release_row [expr {$lower_row + $::row_gap - $::stack_gap}]

# Grants and local time at the lower macro row
set timing [concat [port_bits gnt0_*] [port_bits gnt1_*] [port_bits mpcp_*]]
place_edge west [spread [lreverse $timing] [expr {$release_row + 1.0}] [expr {$upper_row - 1.0}]] {M4}

# Register port and reset in the south band, beside the register file
set registers [concat [port_bits rst_n] [port_bits reg_*]]
place_edge west [spread [lreverse $registers] [expr {$y0 + 2.0}] [expr {$release_row - 2.0}]] {M4}

# North edge: ingress west of the clock, report stream east of it, scan pins along the whole edge
set middle [expr {$die_width / 2}]
set ingress [concat [port_bits ing_valid] [port_bits ing_ready] [port_bits ing_sof] [port_bits ing_eof] \
  [port_bits ing_queue*] [port_bits ing_bytes*] [port_bits ing_data*]]
set north [spread $ingress [expr {0.12 * $die_width}] [expr {$middle - 6.0}]]
lappend north clk $middle
lappend north {*}[spread [concat [port_bits rpt_valid] [port_bits rpt_ready] [port_bits rpt_data*]] \
  [expr {$middle + 6.0}] [expr {0.70 * $die_width}]]

# Chain k is stitched in the k-th twelfth of the die from the west, so its pins lie above it.
set chains [llength [port_bits scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend north "scan_in\[$chain\]" [expr {($chain + 0.25) * $die_width / $chains}]
  lappend north "scan_out\[$chain\]" [expr {($chain + 0.75) * $die_width / $chains}]
}
lappend north scan_en [expr {$middle - 3.0}]

# Pins closer than four M5 tracks are pushed apart
set sorted [lsort -real -stride 2 -index 1 $north]
set spaced {}
set last -1.0
foreach {name position} $sorted {
  set position [expr {max($position, $last + 0.192)}]
  lappend spaced $name $position
  set last $position
}
place_edge north $spaced {M5}

# South edge: both PCS channels at the centre, channel 0 to the west
set pcs0 [concat [port_bits pcs0_laser_en] [port_bits pcs0_ready] [port_bits pcs0_ctrl*] [port_bits pcs0_data*]]
set pcs1 [concat [port_bits pcs1_data*] [port_bits pcs1_ctrl*] [port_bits pcs1_ready] [port_bits pcs1_laser_en]]
place_edge south [spread [lreverse $pcs0] [expr {$middle - 0.09 * $die_width}] [expr {$middle - 2.0}]] {M5}
place_edge south [spread $pcs1 [expr {$middle + 2.0}] [expr {$middle + 0.09 * $die_width}]] {M5}

# Every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
