# Scan capture mode

# Clocks
# Capture runs at speed with the functional periods.
source [file join [file dirname [info script]] idmap_clocks.sdc]

# Test controls
# Capture takes the functional paths, so scan_en is low
set_case_analysis 0 [get_ports scan_en]
# Scan mode opens the clock gates, holds BIST off and passes rst_n around the reset synchronizer
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] idmap_common.sdc]
source [file join [file dirname [info script]] idmap_ports.sdc]

# Core reset from the tester
set_input_delay {*}$core -max $core_half_period [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

source [file join [file dirname [info script]] idmap_crossings.sdc]
