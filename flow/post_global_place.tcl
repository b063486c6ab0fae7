# After global placement: the held registers are freed for legalization, the spare cells are
# placed, and the scan chains are stitched by location
# The bus stations stand in legal slots already and stay held, so that no flop leaves its
# station's rows.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"
      && [odb::dbBoolProperty_find $inst held_in_slot] eq "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
