# Memory BIST mode

# Clocks
source [file join [file dirname [info script]] idmap_clocks.sdc]

# Test controls
# BIST is started through the TAP with scan off, so scan_en is low
set_case_analysis 0 [get_ports scan_en]
# Scan mode is off, so the clock gates follow the BIST enables
set_case_analysis 0 [get_ports scan_mode]
source [file join [file dirname [info script]] idmap_bist.sdc]
# BIST runs, so every macro takes its BIST port
set_case_analysis 0 $bist_active_qn

source [file join [file dirname [info script]] idmap_common.sdc]
source [file join [file dirname [info script]] idmap_ports.sdc]

# Core reset
# rst_n is asynchronous here and reaches only the first stage of the reset synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]

source [file join [file dirname [info script]] idmap_crossings.sdc]
