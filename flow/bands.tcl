# Band heights of the floorplan, derived from the core outline

set ::macro_height 42.0
set ::macro_width 16.72
set ::pin_channel 8.0
set ::link_macro_width 8.36
set ::table_macro_width 14.63
set ::table_macro_height 6.0

# Macro rows start on a common multiple of the row height (0.27) and the M4 pitch (0.048),
# so that the macros' M4 pins sit on tracks.
set ::macro_y_grid 2.16

# Stacked macros stand one grid step apart. A lower macro's clock pin lies 0.3 um below its
# top edge, and its M4 stub broke the spacing to an abutting macro above.
set ::stack_gap 2.16

# The two macro rows stand apart
set ::row_gap 8.64

proc floorplan_bands {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set x0 [expr {[$core xMin] / $dbu}]
  set y0 [expr {[$core yMin] / $dbu}]
  set x1 [expr {[$core xMax] / $dbu}]
  set y1 [expr {[$core yMax] / $dbu}]

  # The south band takes 70% of what the two macro rows leave at their closest spacing,
  # less the wider row gap, and always clears the 42 um link-manager macros with a row
  # halo above them.
  set free [expr {$y1 - $y0 - 2 * $::macro_height - $::stack_gap}]
  set south [expr {max(0.70 * $free - ($::row_gap - $::stack_gap), $::macro_height + 3.0)}]
  set free [expr {$free - ($::row_gap - $::stack_gap)}]
  if {$south > $free - 5.0} {
    error "floorplan: core height [expr {$y1 - $y0}] um leaves no north band"
  }
  set lower_row [expr {ceil(($y0 + $south) / $::macro_y_grid) * $::macro_y_grid}]

  dict create \
    die_width [expr {[$die xMax] / $dbu}] die_height [expr {[$die yMax] / $dbu}] \
    x0 $x0 y0 $y0 x1 $x1 y1 $y1 \
    lower_row $lower_row \
    upper_row [expr {$lower_row + $::macro_height + $::row_gap}] \
    north [expr {$lower_row + 2 * $::macro_height + $::row_gap}]
}
