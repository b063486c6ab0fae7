# Scan chains stitched by location after global placement
# Flip-flops are ordered along vertical strips, south to north and back, from west to east.
# The flip-flops behind one clock gate stay together in one chain, and all chains have the
# same length within one flip-flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count $::env(SCAN_CHAINS)
set strip_width 7.5
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Clock gate, or clock port, behind a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: clock of [[$iterm getInst] getName] passes more than 32 cells"
}

proc location_key {x y height strip_width} {
  set strip [expr {int($x / $strip_width)}]
  set along [expr {$strip % 2 ? $height - $y : $y}]
  expr {$strip * 2.0 * $height + $along}
}

proc center {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

set height [expr {[[$block getDieArea] yMax] / $dbu}]
set root [[[$block findBTerm clk] getNet] getName]

# Flip-flops by clock gate
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}

# Items in location order: single ungated flip-flops, and each gated domain as one block
set items {}
dict for {source members} $domains {
  if {$source eq $root} {
    foreach inst $members {
      lassign [center $inst $dbu] x y
      lappend items [list [location_key $x $y $height $strip_width] [list $inst]]
    }
  } else {
    set keyed {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [center $inst $dbu] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend keyed [list [location_key $x $y $height $strip_width] $inst]
    }
    set count [llength $members]
    set key [location_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $height $strip_width]
    lappend items [list $key [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]]
  }
}
set items [lsort -real -index 0 $items]

set total 0
dict for {source members} $domains {
  incr total [llength $members]
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# Order with whole blocks
# A block that would straddle the end of a chain waits for the next chain, while single
# flip-flops fill the rest of this one.
set order {}
set chain 0
set limit [lindex $lengths 0]
set waiting {}
set singles_left 0
foreach item $items {
  if {[llength [lindex $item 1]] == 1} {
    incr singles_left
  }
}
foreach item $items {
  set members [lindex $item 1]
  if {[llength $members] == 1} {
    incr singles_left -1
  }
  if {[llength $members] > 1 && [llength $order] + [llength $members] > $limit && $singles_left > 0
      && [llength $members] <= [lindex $lengths [expr {min($chain + 1, $chain_count - 1)}]]} {
    lappend waiting $members
    continue
  }
  lappend order {*}$members
  while {[llength $order] >= $limit && $chain < $chain_count - 1} {
    incr chain
    incr limit [lindex $lengths $chain]
    set still {}
    foreach pending $waiting {
      if {[llength $order] + [llength $pending] <= $limit || $singles_left == 0} {
        lappend order {*}$pending
      } else {
        lappend still $pending
      }
    }
    set waiting $still
  }
}
foreach pending $waiting {
  lappend order {*}$pending
}
if {[llength $order] != $total} {
  error "scan: ordered [llength $order] of $total flip-flops"
}

# Nets
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y dbu} {
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Cells that drive only a dead net go, back to the tie cell of an unstitched output
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order $start [expr {$start + [lindex $lengths $chain] - 1}]]
  incr start [lindex $lengths $chain]

  # Scan input through a port buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  lassign [center [lindex $members 0] $dbu] x y
  place_near $buffer $x $y $dbu

  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN "[$inst getName]_scan_out"]
  }

  # Scan output through a port buffer, in place of the tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set net [odb::dbNet_create $block "scan_out_port_$chain"]
  $port connect $net
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  lassign [center [lindex $members end] $dbu] x y
  place_near $buffer $x $y $dbu

  set gates [dict create]
  foreach inst $members {
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $root} {
      dict incr gates $source
    }
  }
  puts $report "chain $chain: [llength $members] flip-flops from [[lindex $members 0] getName] to [[lindex $members end] getName], [dict size $gates] clock gates"
  dict for {gate count} $gates {
    puts $report "  $gate $count of [llength [dict get $domains $gate]]"
  }
}
close $report
puts "scan: $total flip-flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0]"
