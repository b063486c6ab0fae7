# SLVT share of the standard cells against its limit
source $::env(SCRIPTS_DIR)/load.tcl
read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]

set limit 28.0
if {[info exists ::env(VT_LIMIT)] && $::env(VT_LIMIT) ne ""} {
  set limit $::env(VT_LIMIT)
}

# Count by threshold, over every standard cell and over the logic cells alone
# Taps, fillers and decaps are physical cells, so the logic count leaves them out.
foreach scope {all logic} {
  set counts($scope) [dict create L 0 R 0 SL 0 other 0]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set vt other
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt
  dict incr counts(all) $vt
  if {![regexp {TAPCELL|FILLER|DECAP} $name]} {
    dict incr counts(logic) $vt
  }
}

set failed 0
foreach {scope label} {all "all standard cells" logic "logic cells without taps, fillers and decaps"} {
  set cells [tcl::mathop::+ {*}[dict values $counts($scope)]]
  set share [expr {100.0 * [dict get $counts($scope) SL] / $cells}]
  puts [format "vt share: %s, %d cells, SLVT %d (%.2f%%), LVT %d, RVT %d, other %d" $label $cells \
    [dict get $counts($scope) SL] $share [dict get $counts($scope) L] [dict get $counts($scope) R] \
    [dict get $counts($scope) other]]
  if {$share > $limit} {
    puts [format "FAIL vt share: SLVT on %.2f%% of %s, above the limit of %.1f%%" $share $label $limit]
    set failed 1
  }
}
if {!$failed} {
  puts [format "vt share: PASS, SLVT within %.1f%% of the cells" $limit]
}
