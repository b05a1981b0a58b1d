# Deliberate test bug: every regular-threshold cell of the final netlist swapped for its SLVT twin
source [file join [file dirname [info script]] edit.tcl]
plant [lindex $argv 0]/flow/6_final.v {_ASAP7_75t_R } {_ASAP7_75t_SL }
