include = ["signoff/calypso.limits.toml", "signoff/calypso.common.toml"]

[files]
synth = "build/synth/calypso.v"
def = "build/flow/calypso_final.def"
gds = "build/flow/calypso_final.gds"
