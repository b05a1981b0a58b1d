# Deliberate test bug: a request may start in a time-out cycle
# A handshake that ends in the cycle in which a read times out then starts a request for that
# read, owned, so the next read takes its answer.
source [file join [file dirname [info script]] edit.tcl]
plant rtl/control_regs.sv { && !read_timeout;$} {;}
