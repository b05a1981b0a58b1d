# The 800 MHz grade's routed layout
include = ["signoff/idmap.limits.toml", "signoff/idmap_common.toml"]
design = "design.json"

# Four times the default time-outs, for about 9,000 registers, 128-entry lists and 11 macros
patience = 4

[vars]
grade = "idmap"
build = "build/idmap"
handoff = "handoff/idmap"
views = "build/idmap/handoff"
clock_period_ps = "1250"
netlist = "build/idmap/synth/idmap.v"
layout = "build/idmap/flow/6_final.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/idmap/flow/6_final.gds"
