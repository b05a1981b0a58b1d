# Scan shift mode

# Clocks
# The tester drives clk and fab_clk from one 100 MHz source, so the two are timed together and
# the lockup latches where a chain passes between them are checked. TCK keeps its own period.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan mode opens the clock gates, holds BIST off and passes rst_n around the reset synchronizer
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] idmap_common.sdc]

# Port budgets, half of each clock period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]
set test [at_mean_arrival tap_tck]

# West and east edges, scan enable and core reset
set core_inputs [get_ports {l2_* axi_* scan_en rst_n} -filter "direction == input"]
set core_outputs [get_ports {l2_* axi_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan data, each input on the clock of its chain's first flop
source [file join [file dirname [info script]] idmap_scan.sdc]
if {[llength $core_scan_inputs]} {
  set_input_delay {*}$core -max 5000 $core_scan_inputs
  set_input_delay {*}$core -min 0 $core_scan_inputs
}
if {[llength $fabric_scan_inputs]} {
  set_input_delay {*}$fabric -max 5000 $fabric_scan_inputs
  set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
}

# Control port
set control_inputs [get_ports {ahb_* fab_rst_n} -filter "direction == input"]
set control_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 5000 $control_inputs
set_input_delay {*}$fabric -min 0 $control_inputs
set_output_delay {*}$fabric -max 5000 $control_outputs
set_output_delay {*}$fabric -min 0 $control_outputs

# Test access port
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$test -max 10000 $tap_inputs
set_input_delay {*}$test -min 0 $tap_inputs

# TRST release on TCK
# TRST rises within the budget of TMS and TDI, from a rising edge of TCK to the falling edge that
# follows. The clear or set of each rising-edge TAP flop is checked for removal after the rising
# edge that opens that window and for recovery before the next one.
set_input_delay {*}$test -max 10000 [get_ports tap_trst_n]
set_input_delay {*}$test -min 0 [get_ports tap_trst_n]
# The falling-edge TDO flop may leave reset at the falling edge that closes the window or at the
# next one. It loads 0, its reset value, at both, because the TAP needs four rising edges from
# Test-Logic-Reset to reach a shift state, so its recovery is checked at the later edge and its
# removal at the falling edge before the window.
set_multicycle_path -setup 2 -from [get_ports tap_trst_n] -fall_to [get_clocks tap_tck]
set_multicycle_path -hold 1 -from [get_ports tap_trst_n] -fall_to [get_clocks tap_tck]

# TDO leaves a falling-edge flop and is sampled on the next rising edge, so its half-period
# budget is written against the falling edge of TCK.
set_output_delay {*}$test -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$test -clock_fall -min 0 [get_ports tap_tdo]

# Core reset into the fabric
# In scan mode rst_n comes from the tester on the shift clock and reaches the fabric only through
# its two-stage synchronizer, whose first stage may take either value, so that path has no hold
# check. Its delay stays bounded by the shift period.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks fab_clk]

# TAP crossings
# TCK stays asynchronous to the tester clock. Paths between them are bounded by the shift
# period and have no hold check.

# TAP to core: BIST start and TAP reset
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]

# Core to TAP: BIST status
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
