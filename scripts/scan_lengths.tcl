#!/usr/bin/env tclsh
# Chain lengths for the scan shift run

lassign $argv description target netlist
if {$target eq ""} {
  puts "scan_lengths: usage: scan_lengths.tcl CHAINS TARGET \[NETLIST\] (the netlist defaults to 6_final.v beside CHAINS)"
  exit 1
}
if {$netlist eq ""} {
  set netlist [file join [file dirname $description] 6_final.v]
}

proc fail {message} {
  puts "scan_lengths: FAIL $message"
  exit 1
}

proc read_text {path} {
  if {[catch {open $path} channel]} {
    fail "can't read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# Read each cell's master, the clock net of every clock gate and the nets of the tie cells
puts "scan_lengths: reading $netlist"
set master_of [dict create]
set gate_clocks [dict create]
set unloaded [list]
set tied [dict create]
foreach statement [split [read_text $netlist] ";"] {
  if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  set name [string trimleft $name \\]
  dict set master_of $name $master
  if {[string match ICG* $master]} {
    if {![regexp {\.CLK\(\s*([^()\s]+)\s*\)} $body -> net]} {
      fail "clock gate $name has no clock"
    }
    dict set gate_clocks $name [string trimleft $net \\]
    if {![regexp {\.GCLK\(\s*[^()\s]+\s*\)} $body]} {
      lappend unloaded $name
    }
  } elseif {[string match TIE* $master] && [regexp {\.[LH]\(\s*([^()\s]+)\s*\)} $body -> net]} {
    dict set tied [string trimleft $net \\] 1
  }
}

# Count the clock gates whose clock runs and whose output drives something. A spare gate has a
# running clock but no load until a metal fix uses it, so the shift run leaves it out by name.
set running 0
set tied_clocks 0
dict for {gate net} $gate_clocks {
  if {[dict exists $tied $net] || [regexp {^\d*'[bh]} $net]} {
    incr tied_clocks
  } elseif {$gate ni $unloaded} {
    incr running
  }
}
puts "scan_lengths: [dict size $master_of] cells, $running clock gates with a running clock and a load, $tied_clocks with a tied clock, [llength $unloaded] with no load"

# Count the flops of each chain; lockup latches (DLL) add no shift cycle
set words {}
set chains 0
foreach line [split [read_text $description] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  set chain [lindex $line 0]
  set cells [lrange $line 3 end]
  set flops 0
  set lockups 0
  foreach cell $cells {
    if {![dict exists $master_of $cell]} {
      fail "chain $chain: $cell is not in the netlist"
    }
    set master [dict get $master_of $cell]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {[string match DLL* $master]} {
      incr lockups
    } else {
      fail "chain $chain: $cell is a $master, neither a scan flop nor a lockup latch"
    }
  }
  if {$flops == 0} {
    fail "chain $chain has no flop"
  }
  lappend words "+length$chain=$flops"
  puts "scan_lengths: chain $chain: $flops flops, $lockups lockup latches"
  incr chains
}
if {$chains != 16} {
  fail "$chains chains described, 16 expected"
}
lappend words "+clock_gates=$running"
if {[llength $unloaded]} {
  lappend words "+unloaded_gates=[join $unloaded ,]"
}

set channel [open $target w]
puts $channel [join $words "\n"]
close $channel
puts "scan_lengths: wrote $target"
