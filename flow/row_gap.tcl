# Macro row gap kept for wires
# Between the two macro rows only the pin channels take cells. Elsewhere the gap is the one
# place where M2 and M4 cross the macro band east-west, and cells placed there took those
# tracks for their own pins and wires. The blockages are soft, because the gap rows hold tap
# cells.
set block [ord::get_db_block]
set lower_macros {}
set upper_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  lappend lower_macros [list [$box xMin] [$box xMax] [$box yMax]]
  lappend upper_macros [list [$box xMin] [$box xMax] [$box yMin]]
}
set gap_count 0
foreach lower $lower_macros {
  lassign $lower left right top
  foreach upper $upper_macros {
    lassign $upper upper_left upper_right bottom
    if {$upper_left != $left || $bottom <= $top} {
      continue
    }
    set blockage [odb::dbBlockage_create $block $left $top $right $bottom]
    $blockage setSoft
    incr gap_count
  }
}
if {$gap_count != 16} {
  error "row gap: found $gap_count macro columns, expected 16"
}
