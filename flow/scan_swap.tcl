# Scan flip-flops in place of the plain ones
# The library's scan twin takes the place and name of each flip-flop, with its enable on
# scan_en. Scan inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    lappend flops $inst [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  }
}

foreach {inst scan_master} $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
    puts "scan: [$inst getName] ($master) has no scan twin"
    incr plain
  }
}
puts "scan: [expr {[llength $flops] / 2}] flip-flops swapped, $plain left without scan"
if {$plain} {
  error "scan: $plain registers cannot be scanned"
}
