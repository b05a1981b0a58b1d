# Clocks at speed

# The speed grade gives the core period in ps (CLOCK_PERIOD_PS): 1250 at 800 MHz, 1000 at 1 GHz.
# Crossing and reset bounds and the half-period port budgets follow it.
set core_period $::env(CLOCK_PERIOD_PS)
set core_half_period [expr {$core_period / 2.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name fab_clk -period 5000 [get_ports fab_clk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
