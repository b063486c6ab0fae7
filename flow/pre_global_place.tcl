# Before global placement: the pass-through stations and the output registers are held in
# place, so that placement arranges the rest around them
source [file join [file dirname [info script]] passthrough_place.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
