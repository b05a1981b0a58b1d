# Deliberate test bug: two fail bits swapped in the test-register description
# The slot store and the first staging macro trade fail bits, which only a run with a failing
# macro can tell apart.
source [file join [file dirname [info script]] edit.tcl]
set path [lindex $argv 0]/idmap_test_registers.toml
plant $path {^macro = "u_slot_store\.u_slot_store\.u_ram"$} {macro = "swapped"}
plant $path {^macro = "u_write_staging\.u_wstage_0\.u_ram"$} {macro = "u_slot_store.u_slot_store.u_ram"}
plant $path {^macro = "swapped"$} {macro = "u_write_staging.u_wstage_0.u_ram"}
