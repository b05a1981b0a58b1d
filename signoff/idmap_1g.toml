# The 1 GHz grade's routed layout
include = ["signoff/idmap_1g.limits.toml", "signoff/idmap_common.toml"]
design = "design_1g.json"

# Four times the default time-outs, for about 9,000 registers, 128-entry lists and 11 macros
patience = 4

[vars]
grade = "idmap_1g"
build = "build/idmap_1g"
handoff = "handoff/idmap_1g"
views = "build/idmap_1g/handoff"
clock_period_ps = "1000"
netlist = "build/idmap_1g/synth/idmap.v"
layout = "build/idmap_1g/flow/6_final.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/idmap_1g/flow/6_final.gds"
