# Spare cells of the final layout: count, kinds, area, clock sinks and power
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set expected $::env(SPARE_CELLS)

# Spares by cluster and kind
set kinds [dict create]
set clusters [dict create]
set area 0.0
set flops 0
set clocked 0
set faults 0
set ties 0
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(ch\d|sched|(?:south|north|gap)_\d)_} [$inst getName] -> cluster]} {
    continue
  }
  set master [$inst getMaster]
  if {[string match TIELO* [$master getName]]} {
    incr ties
    continue
  }
  dict incr kinds [$master getName]
  dict incr clusters $cluster
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  lappend spares [$inst getName]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    puts "FAIL spares: [$inst getName] is [$inst getPlacementStatus], not held"
    incr faults
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL" && $pin ne "QN"} {
        puts "FAIL spares: output [$inst getName]/$pin is connected"
        incr faults
      }
    } elseif {$pin eq "CLK"} {
      incr clocked [expr {$net ne "NULL"}]
    } elseif {$pin ni {SE SI} && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      puts "FAIL spares: input [$inst getName]/$pin is not on a spare tie-low net"
      incr faults
    }
  }
  if {[$master isSequential]} {
    incr flops
  }
}

set count [llength $spares]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts [format "spares: %d cells (%d flip-flops, %d of them clocked) and %d tie cells, %.2f um2 without ties, %.3f%% of the core" \
  $count $flops $clocked $ties $area [expr {100.0 * $area / $core_area}]]
dict for {kind number} $kinds {
  puts [format "spares: kind %-26s %d" $kind $number]
}
dict for {cluster number} $clusters {
  puts [format "spares: cluster %-10s %d" $cluster $number]
}

# Power at the slow corner, with the flow's default activity
sta::redirect_string_begin
report_power -corner slow -instances [get_cells $spares]
set table [sta::redirect_string_end]
set spare_power 0.0
foreach line [split $table "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    set spare_power [expr {$spare_power + [lindex $line 3]}]
  }
}
sta::redirect_string_begin
report_power -corner slow
set table [sta::redirect_string_end]
set total_power ""
foreach line [split $table "\n"] {
  if {[lindex $line 0] eq "Total" && [string is double -strict [lindex $line 4]]} {
    set total_power [lindex $line 4]
  }
}
if {$total_power eq ""} {
  puts "FAIL spares: no total in the power report"
  incr faults
} else {
  puts [format "spares: power at the slow corner %.3f mW of %.1f mW" [expr {$spare_power * 1e3}] \
    [expr {$total_power * 1e3}]]
}

if {$count != $expected} {
  puts "FAIL spares: $count spare cells, the plan gives $expected"
  incr faults
}
if {$clocked != $flops} {
  puts "FAIL spares: [expr {$flops - $clocked}] spare flip-flops have no clock"
  incr faults
}
if {$faults} {
  puts "FAIL spares: $faults faults"
} else {
  puts "spares: PASS"
}
