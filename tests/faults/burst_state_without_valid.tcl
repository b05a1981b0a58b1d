# Deliberate test bug: the read response's burst state loads on a matching ID without r_valid
# With its gate taken as a wire the register then loads every cycle, so the RTL equivalence
# against the reference revision must fail on beat_count, stray_burst and error_burst.
source [file join [file dirname [info script]] edit.tcl]

plant rtl/read_response.sv {^(\s*end else if \()r_valid && (r_id == 6'\(id\)\)) begin$} {\1\2 begin}
