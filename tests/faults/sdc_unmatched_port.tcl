# Deliberate test bug: hand-off constraints that name a port the block lacks
# The L2 request valid is misspelt in the functional constraints, so its budget matches nothing.
source [file join [file dirname [info script]] edit.tcl]
plant [lindex $argv 0]/handoff/idmap_func.sdc {\[get_ports \{l2_req_valid\}\]$} {[get_ports {l2_request_valid}]}
