# The implementation part that both levels share (the one layout): its files, the bump map's feed
# points ([power] sources, written by make pdn power-sources) and what its netlist holds.
include = ["signoff/eis.power.toml", "signoff/eis.netlist.toml"]

[files]
synth = "build/flow/synth/eis_top.v"
def = "build/backend/final/eis_top.def"
gds = "build/backend/final/eis_top.gds"
