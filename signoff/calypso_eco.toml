# Sign-off of a metal-only ECO on the released layout
include = ["signoff/calypso.limits.toml", "signoff/calypso.common.toml"]

# The synthesized netlist is that of the RTL with the ECO's change, which the ECO's layout must
# equal register by register.
[files]
synth = "build/synth/calypso.v"
def = "build/eco_metal/calypso_eco_metal.def"
gds = "build/eco_metal/calypso_eco_metal.gds"

# The layers listed are compared wire by wire. M1 to M7 and V1 to V6 are left out, because a
# metal-only ECO changes its nets' wires there (a new via V1 brings its M1 enclosure too).
[frozen]
start = "build/flow/calypso_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
