# LEF abstract of the routed block
source $::env(SCRIPTS_DIR)/load.tcl
read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]
set block [ord::get_db_block]

# Supply pins on the M8 and M9 mesh
# The grid gives VDD and VSS pins on their M9 straps only. The M8 straps join the pins here, in
# this session alone, so that the chip's grid can meet the block on either layer.
set pin_shapes [dict create]
foreach name {VDD VSS} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  foreach box [$bpin getBoxes] {
    dict incr pin_shapes "$name [[$box getTechLayer] getName]"
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        dict incr pin_shapes "$name M8"
      }
    }
  }
}
dict for {key count} $pin_shapes {
  puts "supply pin $key: $count shapes"
}

# Every layer in use blocked over the whole die
set abstract $::env(HANDOFF_LEF).full
write_abstract_lef -bloat_occupied_layers $abstract

# Obstructions of the signal layers only
# The abstract also blocks the implant layers and M8 and M9 over the die. The implants mean
# nothing to the chip's router, and a blockage on M8 and M9 would cover the supply pins.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set input [open $abstract]
set output [open $::env(HANDOFF_LEF) w]
set obstructions [dict create]
set in_obstructions 0
set keep 1
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $signal_layers}]
    if {$keep} {
      dict incr obstructions $layer
    }
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
file delete $abstract
puts "obstructions on [dict keys $obstructions]"
