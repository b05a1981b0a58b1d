# Deliberate test bug: the read response's beat_count gates lose their reset term
# A core reset in mid-burst then leaves beat_count where it was, and the next line on that ID is
# written from the wrong beat. The bench misses it, so the closed gate check must not.
source [file join [file dirname [info script]] edit.tcl]

plant rtl/read_response.sv {^(\s*assign burst_enable\[group\] = .*?)\s*\|\|\s*!gate_rst_n;} {\1;}
