# Slack of the stripe read and the pass-through in the functional mode, for the one corner loaded
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]

# Wires before constraints, so that the port budgets count from the mean arrival on these wires
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set margin 0.0
if {[info exists ::env(LATENCY_MARGIN)] && $::env(LATENCY_MARGIN) ne ""} {
  set margin $::env(LATENCY_MARGIN)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# Worst path of each endpoint, as {endpoint startpoint slack}, worst first; no start points
# means every start point
proc endpoint_paths {from to delay} {
  set found {}
  set start [expr {[llength $from] ? [list -from $from] : {}}]
  foreach path [find_timing_paths {*}$start -to $to -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  lsort -real -index 2 $found
}

proc cells_of {pattern} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "latency: no cell matches $pattern"
  }
  return $cells
}

proc instance_of {pin} {
  regsub {/[^/]+$} $pin {} name
  return $name
}

# Centre of a set of cells in um
proc centre {cells} {
  upvar dbu dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set box [[[ord::get_db_block] findInst [get_full_name $cell]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}

# One row of the table; a hop without a timed path fails
set rows {}
proc add_row {path hop scope setup hold} {
  upvar rows rows failures failures margin margin
  foreach {check paths} [list setup $setup hold $hold] {
    if {![llength $paths]} {
      lappend failures "$path, $hop, $scope: no timed $check path"
    } elseif {[lindex $paths 0 2] < $margin} {
      lappend failures [format "%s, %s, %s: %s slack %.1f ps below %.1f ps" $path $hop $scope $check \
        [lindex $paths 0 2] $margin]
    }
  }
  lappend rows [list $path $hop $scope [lindex $setup 0] [lindex $hold 0]]
}

# Stripe read
# Registers by their RTL names: the arbiter's command register (the grant), each group's command
# register, macros and capture register (with the capture valid flag that gates the side bus),
# and the staging data registers of both channels.
set arbiter [cells_of {buffer.arbiter.command_*}]
set staging [cells_of {channels*.upstream.stage.stage_data*}]
set groups {}
foreach macro [cells_of {buffer.groups*.group.macros*}] {
  regexp {groups\[(\d+)\]} [get_full_name $macro] -> group
  if {$group ni $groups} {
    lappend groups $group
  }
}
set groups [lsort -integer $groups]

set staging_centre [centre $staging]
set farthest ""
set farthest_distance 0.0
foreach group $groups {
  set command($group) [cells_of [format {buffer.groups[%d].group.command_*} $group]]
  set macros($group) [cells_of [format {buffer.groups[%d].group.macros*} $group]]
  set capture($group) [cells_of [format {buffer.groups[%d].group.capture*} $group]]
  lassign [centre $capture($group)] x y
  set capture_distance($group) [expr {abs($x - [lindex $staging_centre 0]) + abs($y - [lindex $staging_centre 1])}]
  lassign [centre $macros($group)] x y
  set distance($group) [expr {abs($x - [lindex $staging_centre 0]) + abs($y - [lindex $staging_centre 1])}]
  if {$distance($group) > $farthest_distance} {
    set farthest $group
    set farthest_distance $distance($group)
  }

  # The grant registers of this group are the start points of its command hop.
  set names {}
  foreach path [find_timing_paths -from $arbiter -to $command($group) -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set name [instance_of [get_full_name [get_property $path startpoint]]]
    if {$name ni $names} {
      lappend names $name
    }
  }
  set grant($group) {}
  foreach name $names {
    lappend grant($group) [get_cells $name]
  }
}

set hops {
  "0 request to grant register"
  "1 grant to group command register"
  "2 command register to macro"
  "3 macro to capture register"
  "4 capture register over side bus to staging"
}
foreach group $groups {
  set scope "group $group"
  if {$group eq $farthest} {
    append scope " (farthest)"
  }
  if {![llength $grant($group)]} {
    lappend failures "stripe read, group $group: no grant register reaches its command register"
    continue
  }
  set ends [list "" $grant($group) $grant($group) $command($group) $command($group) $macros($group) \
              $macros($group) $capture($group) $capture($group) $staging]
  foreach hop $hops {from to} $ends {
    set setup [endpoint_paths $from $to max]
    set hold [endpoint_paths $from $to min]
    set stripe($group,$hop) [list $setup $hold]
    add_row "stripe read" $hop $scope $setup $hold
  }
}

# Pass-through
# Each of the 160 bits must run from its ds_in_ port through stage_west, stage_middle and
# stage_east, all with the same index, to the ds_out_ port of the same name.
set inputs [get_ports ds_in_*]
set outputs [get_ports ds_out_*]
set west [cells_of {downstream.stage_west*}]
set middle [cells_of {downstream.stage_middle*}]
set east [cells_of {downstream.stage_east*}]
set bits [llength $inputs]

set passthrough_hops {
  "1 ds_in_ port to stage 1"
  "2 stage 1 to stage 2"
  "3 stage 2 to stage 3"
  "4 stage 3 to ds_out_ port"
}
foreach hop $passthrough_hops {from to} [list $inputs $west $west $middle $middle $east $east $outputs] {
  set setup [endpoint_paths $from $to max]
  set hold [endpoint_paths $from $to min]
  foreach check {setup hold} {
    set count [llength [set $check]]
    if {$count != $bits} {
      lappend failures "pass-through, $hop: $count of $bits bits have a timed $check path"
    }
  }
  set passing($hop) [list $setup $hold]
  add_row "pass-through" $hop "$bits bits" $setup $hold
}

# Chain of each bit, from the setup paths
set link {}
foreach hop $passthrough_hops {
  foreach path [lindex $passing($hop) 0] {
    lassign $path end start
    dict set link [instance_of $start] [instance_of $end]
  }
}
set chains_ok 0
set bit_port {}
foreach port $inputs {
  set name [get_full_name $port]
  set chain [list $name]
  set node $name
  for {set step 0} {$step < 4 && [dict exists $link $node]} {incr step} {
    set node [dict get $link $node]
    lappend chain $node
  }
  set indices {}
  foreach stage [lrange $chain 1 3] {
    lappend indices [lindex [regexp -inline {\[\d+\]} $stage] 0]
  }
  if {[llength $chain] != 5 || [lindex $chain 4] ne [string map {ds_in_ ds_out_} $name]
      || [llength [lsort -unique $indices]] != 1
      || ![string match downstream.stage_west* [lindex $chain 1]]
      || ![string match downstream.stage_middle* [lindex $chain 2]]
      || ![string match downstream.stage_east* [lindex $chain 3]]} {
    lappend failures "pass-through: $name runs [join $chain { -> }]"
  } else {
    incr chains_ok
    dict set bit_port [lindex $indices 0] $name
  }
}

# End to end: each bit's worst hop
foreach check {setup hold} column {0 1} {
  set worst($check) {}
  foreach hop $passthrough_hops {
    foreach path [lindex $passing($hop) $column] {
      lassign $path end start slack
      foreach pin [list $start $end] {
        set name [instance_of $pin]
        if {[string match downstream.stage_* $name]} {
          set bit [lindex [regexp -inline {\[\d+\]} $name] 0]
          if {![dict exists $worst($check) $bit] || $slack < [lindex [dict get $worst($check) $bit] 0]} {
            dict set worst($check) $bit [list $slack $hop]
          }
        }
      }
    }
  }
}
set end_to_end {}
foreach check {setup hold} {
  set ranked [lsort -real -stride 2 -index {1 0} [dict get $worst($check)]]
  set bit [lindex $ranked 0]
  set port [expr {[dict exists $bit_port $bit] ? [dict get $bit_port $bit] : "stage$bit"}]
  lappend end_to_end [list $port [lindex $ranked 1 1] [lindex $ranked 1 0]]
}

# Table
proc short {name} {
  string map {downstream. {} buffer. {} .group. . channels {ch} .upstream.stage. . {$_DFFE_PP_} {}
    {$_DFF_P_} {} {$_SDFF_PP0_} {} {$_SDFFE_PP0P_} {} .macro.macro {}} $name
}
proc cell {path} {
  if {![llength $path]} {
    return [format "%8s  %-56s" "none" ""]
  }
  lassign $path end start slack
  format "%8.1f  %-56s" $slack "[short [instance_of $start]] -> [short [instance_of $end]]"
}

puts ""
puts "Fixed-latency slack at $corner, func mode, $::env(STAGE_PARASITICS) wires, in ps"
puts [format "%-13s %-56s %-18s %8s  %-56s %8s  %s" path hop scope setup "worst setup path" hold "worst hold path"]
foreach row $rows {
  lassign $row path hop scope setup hold
  puts [format "%-13s %-56s %-18s %s %s" $path $hop $scope [cell $setup] [cell $hold]]
}
lassign $end_to_end setup_worst hold_worst
puts [format "%-13s %-56s %-18s %8.1f  %-56s %8.1f  %s" "pass-through" "end to end, worst bit" "$bits bits" \
  [lindex $setup_worst 2] "[lindex $setup_worst 0], hop [lindex $setup_worst 1 0]" \
  [lindex $hold_worst 2] "[lindex $hold_worst 0], hop [lindex $hold_worst 1 0]"]
puts ""

# Farthest group, hop by hop
puts [format "latency %s: farthest group %s, macros %.1f um from the staging registers (Manhattan, centre to centre)" \
  $corner $farthest $farthest_distance]
foreach group $groups {
  set worst_setup {}
  set worst_hold {}
  foreach hop $hops {
    lassign $stripe($group,$hop) setup hold
    lappend worst_setup [lindex $setup 0 2]
    lappend worst_hold [lindex $hold 0 2]
  }
  puts [format "latency %s: stripe read group %s, macros %.1f um and capture %.1f um away, per hop setup %s ps, hold %s ps" \
    $corner $group $distance($group) $capture_distance($group) [join [lmap value $worst_setup {format %.1f $value}] " / "] \
    [join [lmap value $worst_hold {format %.1f $value}] " / "]]
}
puts [format "latency %s: pass-through %d of %d bits run port, 3 stages with one index, port of the same name" \
  $corner $chains_ok $bits]

# Summary lines
foreach {path name} {stripe "stripe read" passing "pass-through"} {
  set setup_values {}
  set hold_values {}
  foreach row $rows {
    if {[lindex $row 0] eq $name} {
      lappend setup_values [expr {[llength [lindex $row 3]] ? [lindex $row 3 2] : -1e9}]
      lappend hold_values [expr {[llength [lindex $row 4]] ? [lindex $row 4 2] : -1e9}]
    }
  }
  puts [format "latency %s: %s worst setup %.1f ps, worst hold %.1f ps" $corner $name \
    [tcl::mathfunc::min {*}$setup_values] [tcl::mathfunc::min {*}$hold_values]]
}
foreach failure $failures {
  puts "FAIL latency $corner: $failure"
}
if {![llength $failures]} {
  puts [format "latency %s: PASS, every hop at least %.1f ps of setup and hold slack" $corner $margin]
}
