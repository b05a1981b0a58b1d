# Deliberate layout bug: one spare module in the middle of the core left out of the routed layout
source [file join [file dirname [info script]] edit.tcl]
plant [lindex $argv 0]/flow/6_final.def {^ *- spare_2_3_[0-9]+ [^\n]*\n} {}
