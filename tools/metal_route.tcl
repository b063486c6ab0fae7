# Detailed route of a metal-only change, with laypnr's own option
# laypnr's router may cure an antenna violation with a repeater, which a metal-only change
# can't take; -bridge_antennas keeps the cure to metal bridges.
proc route_metal_only {drc_report} {
  detailed_route -bridge_antennas -output_drc $drc_report -verbose 1
}
