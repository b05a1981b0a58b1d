#!/usr/bin/env tclsh
# Register file power view

# The kit's abstract view charges about 4.3 mW at 800 MHz through its clock pins, plus leakage
# and pin energy. Power and IR drop count each macro at 1.5 mW when both ports are clocked every
# cycle at 800 MHz, so this copy keeps the timing and puts that energy on the two clock pins. The
# energy of an access stays the same in every speed grade, so the power follows the clock.
set specified_frequency 800e6
set specified_mw 1.5

lassign $argv source target period_ps
if {![string is double -strict $period_ps] || $period_ps <= 0} {
  puts "macro_power_view: FAIL no core clock period given"
  exit 1
}
set frequency [expr {1e12 / $period_ps}]
puts "macro_power_view: $source -> $target"

# Energy of one clock edge in pJ (pF and V): two pins, a rise and a fall on each every cycle
set edge_pj [expr {$specified_mw * 1e-3 / $specified_frequency / 4 * 1e12}]
set macro_mw [expr {$edge_pj * 4 * $frequency * 1e-9}]
puts [format "macro_power_view: core clock period %.3f ns, %.3f mW when both ports are clocked every cycle" \
  [expr {$period_ps / 1000.0}] $macro_mw]
set clock_pins {rclk wclk}

set input [open $source]
set lines [split [read $input] "\n"]
close $input

set output {}
set pin ""
set in_power 0
set clock_values 0
set zeroed 0
foreach line $lines {
  # Track the pin or bus whose groups follow
  if {[regexp {^\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)} $line -> name]} {
    set pin $name
    set in_power 0
  }
  if {[regexp {^\s*timing\s*\(} $line]} {
    set in_power 0
  }
  if {[regexp {^\s*internal_power\s*\(} $line]} {
    set in_power 1
  }

  # Replace energies inside internal_power groups
  if {$in_power && [regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\).*)$} $line -> head numbers tail]} {
    set count [llength [split $numbers ","]]
    if {$pin in $clock_pins} {
      set value [format %.6f $edge_pj]
      incr clock_values
    } else {
      set value 0
      incr zeroed
    }
    set line "$head[join [lrepeat $count $value] {, }]$tail"
  }
  # No leakage
  if {[regsub {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+} $line {\10} line]} {
    puts "macro_power_view: leakage set to 0"
  }
  lappend output $line
}

if {$clock_values != 4} {
  puts "macro_power_view: FAIL expected rise and fall energy on both clock pins, found $clock_values tables"
  exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts [format "macro_power_view: clock edge %.5f pJ on rclk and wclk, %d other energy tables set to 0" $edge_pj $zeroed]
