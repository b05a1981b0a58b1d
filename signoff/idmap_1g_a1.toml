# Revision A1 of the 1 GHz grade: A0's routed layout with the core-register read time-out made
# as a metal-only change, its RTL and bench patched in eco/
include = ["signoff/idmap_1g.limits.toml", "signoff/idmap_common.toml"]
design = "build/a1_src/design_1g.json"
name = "idmap_1g_a1"

# Four times the default time-outs, for about 9,000 registers, 128-entry lists and 11 macros
patience = 4

[vars]
grade = "idmap_1g"
build = "build/idmap_1g"
handoff = "handoff/idmap_1g_a1"
views = "build/idmap_1g/a1/handoff"
clock_period_ps = "1000"
netlist = "build/idmap_1g/a1/synth/idmap.v"
layout = "build/idmap_1g/a1/7_a1.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/idmap_1g/a1/7_a1.gds"

# The time-out, each seen to fail the patched bench
[[fault]]
name = "a1_timeout_disabled"
build = "tclsh tests/faults/a1_timeout_disabled.tcl"
fails = "bench"

[[fault]]
name = "a1_start_in_timeout"
build = "tclsh tests/faults/a1_start_in_timeout.tcl"
fails = "bench"

# A used spare flop left off its chain, seen to fail the floorplan and scan check on A1's placed view
[[fault]]
name = "a1_spare_off_chain"
build = "tclsh tests/faults/a1_spare_off_chain.tcl $build"
command = "make a1-check-floorplan GRADE=$grade"
says = "FAIL chains"
needs = ["$build/a1/7_a1_placed.def", "$build/a1/scan_chains.txt", "$build/a1/start/1_floorplan.def"]

# Held to A0's routed layout
[frozen]
start = "build/idmap_1g/flow/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "A1 changes only the metal of A0: every cell, fill cell, port and pin stays where A0 has it, and so does the supply mesh on M8 and M9"

# No cell added, removed or moved, and no more nets rerouted than make a1 reports as touched
# ('A1 nets touched in all')
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 181
