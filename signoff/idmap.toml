include = "signoff/idmap_common.toml"

# Four times the default time-outs, for about 9,000 registers, 128-entry lists and 11 macros
patience = 4

# The routed layout
[vars]
netlist = "build/synth/idmap.v"
layout = "build/flow/6_final.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/flow/6_final.gds"
