# Before global placement: the pass-through stations, the output registers and the read-bus
# stations are held in place, so that placement arranges the rest around them
source [file join [file dirname [info script]] passthrough_place.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] station_place.tcl]
source [file join [file dirname [info script]] row_gap.tcl]
source [file join [file dirname [info script]] bus_layers.tcl]
