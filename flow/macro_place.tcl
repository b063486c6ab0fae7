# Macro placement by instance name
source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set bands [floorplan_bands]
dict with bands {}
set core_width [expr {$x1 - $x0}]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc place_block {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Cell buffer
# Group g holds macros 0..7. Macro m lies in pair m/4 (west, east), row (m/2)%2 (upper, lower)
# and on side m%2 of the pair's pin channel: west mirrored (MY), east upright (R0).
set pair_width [expr {2 * $::macro_width + $::pin_channel}]
set group_width [expr {2 * $pair_width}]
set row_width [expr {4 * $group_width}]
set gap [expr {($core_width - $row_width) / 5}]
if {$gap < 1.0} {
  error "floorplan: core width $core_width um cannot hold the macro row of $row_width um"
}

set buffer_macros [macros_of $block fakeram_256x64]
if {[llength $buffer_macros] != 32} {
  error "floorplan: found [llength $buffer_macros] cell buffer macros, expected 32"
}
foreach name $buffer_macros {
  if {![regexp {groups\\?\[(\d+)\\?\].*macros\\?\[(\d+)\\?\]} $name -> group macro]} {
    error "floorplan: no group and macro index in $name"
  }
  set pair [expr {$macro / 4}]
  set row [expr {($macro / 2) % 2}]
  set side [expr {$macro % 2}]
  set group_x [expr {$x0 + $gap + $group * ($group_width + $gap)}]
  set group_x [expr {round($group_x / 0.054) * 0.054}]
  set x [expr {$group_x + $pair * $pair_width + $side * ($::macro_width + $::pin_channel)}]
  set y [expr {$row == 0 ? $upper_row : $lower_row}]
  place_block $name $x $y [expr {$side == 0 ? "MY" : "R0"}]
}

# Link manager
# Two facing pairs on the south edge, each centred under the macro columns between two pin
# channels of group 0 and group 1, so that no channel's mouth opens onto a link macro.
set link_macros [macros_of $block fakeram7_256x32]
if {[llength $link_macros] != 4} {
  error "floorplan: found [llength $link_macros] link macros, expected 4"
}
set link_pair [expr {2 * $::link_macro_width + $::pin_channel}]
set group0_x [expr {round(($x0 + $gap) / 0.054) * 0.054}]
set group1_x [expr {round(($x0 + $gap + $group_width + $gap) / 0.054) * 0.054}]
set link_gaps [list \
  [list [expr {$group0_x + $::macro_width + $::pin_channel}] [expr {$group0_x + $pair_width + $::macro_width}]] \
  [list [expr {$group0_x + $pair_width + $::macro_width + $::pin_channel}] [expr {$group1_x + $::macro_width}]]]
foreach name $link_macros {
  regexp {\[(\d+)\\?\][^\[]*$} $name -> index
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  lassign [lindex $link_gaps $pair] left right
  set pair_x [expr {round((($left + $right) / 2.0 - $link_pair / 2.0) / 0.054) * 0.054}]
  set x [expr {$pair_x + $side * ($::link_macro_width + $::pin_channel)}]
  place_block $name $x $y0 [expr {$side == 0 ? "MY" : "R0"}]
}

# Grant tables
# Each channel's two tables are stacked on the south edge, pins towards the centre.
set table_macros [macros_of $block fakeram7_64x28]
if {[llength $table_macros] != 4} {
  error "floorplan: found [llength $table_macros] grant table macros, expected 4"
}
set tables [dict create]
foreach name $table_macros {
  if {![regexp {channel\D*(\d+)} $name -> channel]} {
    error "floorplan: no channel index in $name"
  }
  dict lappend tables $channel $name
}
set centre [expr {$x0 + 0.5 * $core_width}]
dict for {channel names} $tables {
  set y $y0
  foreach name [lsort -dictionary $names] {
    if {$channel == 0} {
      set x [expr {round(($centre - 0.10 * $core_width - $::table_macro_width) / 0.054) * 0.054}]
      place_block $name $x $y MY
    } else {
      set x [expr {round(($centre + 0.10 * $core_width) / 0.054) * 0.054}]
      place_block $name $x $y R0
    }
    set y [expr {$y + $::table_macro_height + $::stack_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
