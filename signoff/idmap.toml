include = "signoff/idmap_common.toml"

# The routed layout
[vars]
netlist = "build/synth/idmap.v"
layout = "build/flow/6_final.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/flow/6_final.gds"
