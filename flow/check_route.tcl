# Router markers, wiring faults, antennas, unrouted nets, illegal placement and unconnected
# supplies of the routed block
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set markers 0
set drc_report 5_route_drc.rpt
if {[info exists ::env(STAGE_DRC)]} {
  set drc_report $::env(STAGE_DRC)
}
set report [open $::env(REPORTS_DIR)/$drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report

set faults [check_wiring]
set antennas [check_antennas]

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# Every cell and macro on a legal site, and every supply net joined in one piece
set illegal [catch {check_placement -verbose}]
set unconnected 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    incr unconnected
  }
}

report_design_area
puts "route: $markers router markers, $faults wiring faults, $antennas antenna violations, $unrouted unrouted nets"
puts "layout: $illegal placement failures, $unconnected unconnected supplies"
