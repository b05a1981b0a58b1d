# Deliberate test bug: two neighbouring flops of chain 1 in the wrong order
# The chain keeps its length, so only a link-by-link comparison with the netlist finds it.
source [file join [file dirname [info script]] edit.tcl]
plant [lindex $argv 0]/flow/scan_chains.txt {^(1 scan_in\S* scan_out\S*) (\S+) (\S+) } {\1 \3 \2 }
