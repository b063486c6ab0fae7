# Layers of the bus nets
# East-west wire goes on M6 (and M4 where the bus runs in a band of cells), north-south wire
# on M5 and M7. The pass-through keeps to M5 to M7, so that it runs over the upper macro row on
# M6 and leaves M4 in the north band to the write bus. Pins below the range are reached by
# short stubs.
source [file join [file dirname [info script]] buses.tcl]
source [file join [file dirname [info script]] .. tools net_layers.tcl]

foreach {bus layers} {pass-through M5-M7 write M4-M7 read M4-M7 command M4-M7} {
  set nets [bus_net_list $bus]
  route_nets_on_layers $nets $layers
  puts "bus layers: $bus, [llength $nets] nets on $layers"
}
