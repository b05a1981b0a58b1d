# Deliberate test bug: a chain description one flop short
# The description of chain 0 loses its last flop, so the shift run expects the wrong length.
source [file join [file dirname [info script]] edit.tcl]
plant [lindex $argv 0]/flow/scan_chains.txt {^(0 scan_in\S* scan_out\S*( \S+)*) \S+$} {\1}
