# Pin order of the routed block, edge by edge
source $::env(SCRIPTS_DIR)/load.tcl
read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Edge, layer and centre of each signal pin
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set bpins [$bterm getBPins]
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $bpins] != 1 || [llength $boxes] != 1} {
    puts "FAIL pins: [$bterm getName] has [llength $bpins] pins and [llength $boxes] shapes"
    exit 1
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    puts "FAIL pins: [$bterm getName] is on no edge of the die"
    exit 1
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName] $x $y]
}

# West and east from north to south, north and south from west to east
set output [open $::env(HANDOFF_PINS) w]
puts $output "pin,direction,edge,layer,x,y"
foreach {edge key order} {west 5 -decreasing north 4 -increasing east 5 -decreasing south 4 -increasing} {
  set pins [lsearch -all -inline -index 2 $rows $edge]
  foreach row [lsort -real -index $key $order $pins] {
    lassign $row name direction edge layer x y
    puts $output [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
  }
  puts "pins $edge: [llength $pins]"
}
close $output
