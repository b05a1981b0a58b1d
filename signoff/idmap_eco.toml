include = "signoff/idmap_common.toml"
name = "idmap"

# An ECO round's layout (make eco), held to the routed layout it started from. Only buffers,
# resized cells and their wires may change: the ports, the logic apart from buffers and sizes,
# the places of the routed layout's cells (its hold buffers aside), the clock tree, the pins and
# the outline stay as they were.
[vars]
netlist = "build/synth/idmap.v"
layout = "build/eco/7_eco.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/eco/7_eco.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["hold*"]
reason = "an ECO round mends timing and limits on the routed layout and changes nothing else; the flow's own hold buffers may be resized by it and then shift to a legal place for their new size"
