# Clock crossings at speed

# The three clocks are asynchronous. Each path between two of them is bounded by the faster
# period, so held handshake data settles before its synchronized request is seen, and has no
# hold check because the clocks keep no phase.

# Fabric registers to the core: slot limit, register read requests
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# Core to fabric: acknowledges, read data, core reset state
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

# TAP to core: BIST start and TAP reset
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]

# Core to TAP: BIST status
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
