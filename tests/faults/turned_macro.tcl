# Deliberate test bug: a reorder-buffer macro turned upside down
# One macro of the north row is flipped to R180, so its pins leave the shared channel.
source [file join [file dirname [info script]] edit.tcl]
plant [lindex $argv 0]/flow/3_place.def {^(\s*- \S*u_rob_1\.u_ram \S+ \+ FIXED \( \S+ \S+ \)) N ;$} {\1 S ;}
