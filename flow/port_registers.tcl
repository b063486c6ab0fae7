# Output registers at their pins
# Every output comes from a register, and the time outside takes most of the cycle, so each
# output's register is held beside its pin through global placement. Input registers stay where placement put them,
# between the pin and the logic that they feed, since that logic has a whole cycle. The
# pass-through and the scan pins are left to their own scripts.
source [file join [file dirname [info script]] repeaters.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# The register in front of an output, through buffers and inverters
proc output_registers {bterm} {
  set found {}
  set pending [list [$bterm getNet]]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {$pin eq "QN"} {
          lappend found $inst
        }
      } elseif {[is_repeater $inst]} {
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $term} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(scan_|ds_out_)} $name]} {
    continue
  }
  set registers [output_registers $bterm]
  if {[llength $registers] == 0 || [llength $registers] > 4} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + round(1.0 * $dbu)), [$core xMax] - round(3.0 * $dbu))}]
  set y [expr {min(max($y, [$core yMin] + round(0.3 * $dbu)), [$core yMax] - round(0.6 * $dbu))}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / (0.054 * $dbu)) * round(0.054 * $dbu)}]
  set y [expr {[$core yMin] + int(($y - [$core yMin]) / (0.27 * $dbu)) * round(0.27 * $dbu)}]
  foreach inst $registers {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
    incr moved
  }
}
puts "ports: $moved output registers beside their pins"
