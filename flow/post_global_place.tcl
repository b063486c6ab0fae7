# After global placement: the held registers are freed for legalization, then the scan
# chains are stitched by location
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
