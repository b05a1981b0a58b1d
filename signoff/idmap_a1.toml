# Revision A1 of the 800 MHz grade: A0's routed layout with the core-register read time-out made
# as a metal-only change, its RTL and bench patched in eco/
include = ["signoff/idmap.limits.toml", "signoff/idmap_common.toml"]
design = "build/a1_src/design.json"
name = "idmap_a1"

# Four times the default time-outs, for about 9,000 registers, 128-entry lists and 11 macros
patience = 4

[vars]
grade = "idmap"
build = "build/idmap"
handoff = "handoff/idmap_a1"
clock_period_ps = "1250"
netlist = "build/idmap/a1/synth/idmap.v"
layout = "build/idmap/a1/7_a1.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/idmap/a1/7_a1.gds"

# The time-out, each seen to fail the patched bench
[[fault]]
name = "a1_timeout_disabled"
build = "tclsh tests/faults/a1_timeout_disabled.tcl"
fails = "bench"

[[fault]]
name = "a1_start_in_timeout"
build = "tclsh tests/faults/a1_start_in_timeout.tcl"
fails = "bench"
