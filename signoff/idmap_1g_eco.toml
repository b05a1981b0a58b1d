include = ["signoff/idmap_1g.limits.toml", "signoff/idmap_common.toml"]
design = "design_1g.json"
name = "idmap_1g"

# An ECO round's layout of the 1 GHz grade (make eco), held to the routed layout it started from.
# Only buffers, resized cells and their wires may change: the ports, the logic apart from buffers
# and sizes, the places of the routed layout's cells (its hold buffers aside), the clock tree, the
# pins and the outline stay as they were.
[vars]
grade = "idmap_1g"
build = "build/idmap_1g"
handoff = "handoff/idmap_1g"
views = "build/idmap_1g/handoff"
clock_period_ps = "1000"
netlist = "build/idmap_1g/synth/idmap.v"
layout = "build/idmap_1g/eco/7_eco.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/idmap_1g/eco/7_eco.gds"

[frozen]
start = "build/idmap_1g/flow/6_final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["hold*"]
reason = "an ECO round mends timing and limits on the routed layout and changes nothing else; the flow's own hold buffers may be resized by it and then shift to a legal place for their new size"
