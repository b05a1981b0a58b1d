# Deliberate test bug: a wrong MBIST_STATUS code in the test-register description
# The description gives MBIST_STATUS the unused code 1010, so the BIST check reads BYPASS there.
source [file join [file dirname [info script]] edit.tcl]
plant [lindex $argv 0]/idmap_test_registers.toml {^code = 0b1001$} {code = 0b1010}
