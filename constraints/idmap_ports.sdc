# Port budgets at speed

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]
set test [at_mean_arrival tap_tck]

# West edge, facing the L2
set west_inputs [get_ports l2_* -filter "direction == input"]
set west_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core -max 500 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 500 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East edge, AXI4 master
set east_inputs [get_ports axi_* -filter "direction == input"]
set east_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max 625 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 625 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# Control port on fab_clk
set control_inputs [get_ports {ahb_* fab_rst_n} -filter "direction == input"]
set control_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 2500 $control_inputs
set_input_delay {*}$fabric -min 0 $control_inputs
set_output_delay {*}$fabric -max 2500 $control_outputs
set_output_delay {*}$fabric -min 0 $control_outputs

# Test access port on TCK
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

# Scan data
source [file join [file dirname [info script]] idmap_scan.sdc]
if {[llength $core_scan_inputs]} {
  set_input_delay {*}$core -max $core_half_period $core_scan_inputs
  set_input_delay {*}$core -min 0 $core_scan_inputs
}
if {[llength $fabric_scan_inputs]} {
  set_input_delay {*}$fabric -max 2500 $fabric_scan_inputs
  set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
}
set_output_delay {*}$core -max $core_half_period [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
