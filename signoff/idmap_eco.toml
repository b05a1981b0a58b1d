include = ["signoff/idmap.limits.toml", "signoff/idmap_common.toml"]
design = "design.json"
name = "idmap"

# An ECO round's layout of the 800 MHz grade (make eco), held to the routed layout it started from.
# Only buffers, resized cells and their wires may change: the ports, the logic apart from buffers
# and sizes, the places of the routed layout's cells (its hold buffers aside), the clock tree, the
# pins and the outline stay as they were.
[vars]
grade = "idmap"
build = "build/idmap"
handoff = "handoff/idmap"
views = "build/idmap/handoff"
clock_period_ps = "1250"
netlist = "build/idmap/synth/idmap.v"
layout = "build/idmap/eco/7_eco.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/idmap/eco/7_eco.gds"

[frozen]
start = "build/idmap/flow/6_final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["hold*"]
reason = "an ECO round mends timing and limits on the routed layout and changes nothing else; the flow's own hold buffers may be resized by it and then shift to a legal place for their new size"
