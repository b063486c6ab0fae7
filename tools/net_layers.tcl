# Layer ranges of single nets, with laypnr's own command
# laypnr keeps the range as a property of the net, so it holds in every later stage, and the
# nets behind buffers that repair inserts take it over.
proc route_nets_on_layers {nets layers} {
  if {![llength $nets]} {
    error "net layers: no nets for $layers"
  }
  set_net_routing -layers $layers [lmap net $nets {$net getName}]
}
