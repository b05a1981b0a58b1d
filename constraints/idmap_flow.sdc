# Placement and repair

# Clocks
source [file join [file dirname [info script]] idmap_clocks.sdc]

source [file join [file dirname [info script]] idmap_common.sdc]
source [file join [file dirname [info script]] idmap_ports.sdc]

# Test controls
# No case analysis here: scan_en, scan_mode and the BIST select stay free, so shift paths get
# hold repair and the test paths meet the functional period. scan_en and scan_mode are static in
# every timed mode, so they get the whole cycle for their buffer trees. rst_n is timed as in
# capture mode, where scan_mode passes it straight to the core.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 0 $test_controls
set_input_delay {*}$core -min 0 $test_controls
set_input_delay {*}$core -max $core_half_period [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Clock crossings
# Each crossing is bounded as in the functional modes. The core and fabric clocks keep their
# hold check here, unlike in those modes: the tester shifts both from one source, shift mode
# times their crossings for hold, and hold repair then covers them with the flow's margin.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

# Core reset into the fabric
# Every sign-off mode leaves rst_n's path into the fabric's reset synchronizer without a hold
# check: in func and mbist it is asynchronous, and in shift and capture it reaches fab_clk from
# another clock through two stages. Hold repair must not chase it here either, because with the
# fabric tree delayed to the core's latency that path can't be mended without breaking setup.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks fab_clk]
