#!/usr/bin/env tclsh
# Scan chain description

lassign $argv chain_file netlist_file target
if {$target eq ""} {
  puts "chain_description: usage: chain_description.tcl CHAINS NETLIST TARGET (cell LEFs in CELL_LEFS)"
  exit 1
}
set clock_ports {clk fab_clk tap_tck}

proc fail {message} {
  puts "chain_description: FAIL $message"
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

# Output pins of every kit cell
set outputs [dict create]
if {![info exists ::env(CELL_LEFS)] || [llength $::env(CELL_LEFS)] == 0} {
  fail "CELL_LEFS names no cell LEF"
}
foreach lef $::env(CELL_LEFS) {
  set master {}
  set pin {}
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+DIRECTION\s+OUTPUT} $line] && $master ne {}} {
      dict lappend outputs $master $pin
    }
  }
}
puts "chain_description: [dict size $outputs] cells with outputs in the cell LEFs"

# Read the netlist: each instance's master and pins, and each net's driver
puts "chain_description: reading $netlist_file"
set master_of [dict create]
set pins_of [dict create]
set driver_of [dict create]
set input_ports [dict create]
set alias [dict create]
foreach statement [split [read_text $netlist_file] ";"] {
  set statement [string trim $statement]
  if {[regexp {^input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> high low port]} {
    if {$high eq ""} {
      dict set input_ports $port 1
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set input_ports "$port\[$bit\]" 1
      }
    }
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set alias [string trimleft $left \\] [string trimleft $right \\]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    continue
  }
  if {![dict exists $outputs $master] && ![string match fakeregfile* $master]} {
    continue
  }
  set name [string trimleft $name \\]
  dict set master_of $name $master
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){}]*?)\s*\)} $body] {
    set net [string trimleft $net \\]
    dict set pins $pin $net
    if {[dict exists $outputs $master] && $pin in [dict get $outputs $master]} {
      dict set driver_of $net [list $name $pin]
    }
  }
  dict set pins_of $name $pins
}
dict for {left right} $alias {
  if {[dict exists $driver_of $right]} {
    dict set driver_of $left [dict get $driver_of $right]
  }
}
puts "chain_description: [dict size $master_of] cells, [dict size $driver_of] driven nets"

# Follow a net back through buffers and inverters to the cell or port that drives it
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::input_ports $net]} {
      return [list port $net {} $inversions]
    }
    if {![dict exists $::driver_of $net]} {
      return [list none $net {} $inversions]
    }
    lassign [dict get $::driver_of $net] inst pin
    set master [dict get $::master_of $inst]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [dict get $::pins_of $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [dict get $::pins_of $inst A]
      incr inversions
    } else {
      return [list cell $inst $pin $inversions]
    }
  }
  fail "net $net passes through more than 64 buffers"
}

# Find the clock port of a cell's clock pin, through the tree and its clock gates, and note the
# gate nearest the pin
set gate_of [dict create]
proc clock_of {inst} {
  set net [dict get $::pins_of $inst CLK]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [source_of $net] kind name pin inversions
    if {$kind eq "port"} {
      if {$name ni $::clock_ports} {
        fail "$inst is clocked from port $name"
      }
      if {$inversions % 2} {
        fail "$inst takes $name inverted"
      }
      return $name
    }
    if {$kind eq "cell" && [string match ICG* [dict get $::master_of $name]]} {
      if {![dict exists $::gate_of $inst]} {
        dict set ::gate_of $inst $name
      }
      set net [dict get $::pins_of $name CLK]
      continue
    }
    fail "the clock of $inst comes from $kind $name, not from a clock port"
  }
  fail "the clock of $inst passes more than 8 clock gates"
}

# Check each link against the netlist and collect the segments of one clock
set chains {}
set total_flops 0
set total_lockups 0
foreach line [split [read_text $chain_file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set cells [lassign $line chain scan_input scan_output]
  set previous [list port $scan_input]
  set position 0
  set inversions 0
  set segments {}
  set lockups {}
  set flop_clock {}
  set after_lockup 0
  foreach cell $cells {
    if {![dict exists $master_of $cell]} {
      fail "chain $chain: $cell is not in the netlist"
    }
    set master [dict get $master_of $cell]
    set lockup [string match DLL* $master]
    if {!$lockup && ![string match SDFH* $master]} {
      fail "chain $chain: $cell is a $master, neither a scan flop nor a lockup latch"
    }
    set input_pin [expr {$lockup ? "D" : "SI"}]
    lassign [source_of [dict get $pins_of $cell $input_pin]] kind name pin link_inversions
    if {[lindex $previous 0] eq "port"} {
      set expected [list port [lindex $previous 1] {}]
    } else {
      set expected [list cell [lindex $previous 1] [expr {[lindex $previous 2] ? "Q" : "QN"}]]
    }
    if {[list $kind $name $pin] ne $expected} {
      fail "chain $chain: $cell/$input_pin is fed by [join [list $name {*}$pin] /], the description says [string trimright [join [lrange $expected 1 end] /] /]"
    }
    incr inversions $link_inversions
    set clock [clock_of $cell]
    if {$lockup} {
      if {$clock ne $flop_clock} {
        fail "chain $chain: lockup $cell takes $clock, not the clock of the flop before it"
      }
      set after_lockup 1
      lappend lockups [list $cell $clock $position]
      incr total_lockups
    } else {
      if {$flop_clock ne {} && $clock ne $flop_clock && !$after_lockup} {
        fail "chain $chain: passes from $flop_clock to $clock at $cell without a lockup latch"
      }
      if {$after_lockup && $clock eq $flop_clock} {
        fail "chain $chain: lockup latch before $cell without a change of clock"
      }
      set flop_clock $clock
      set after_lockup 0
      incr position
      incr inversions
      if {[llength $segments] > 0 && [lindex $segments end 0] eq $clock} {
        lset segments end 2 $position
        lset segments end 4 $cell
      } else {
        lappend segments [list $clock $position $position $cell $cell]
      }
    }
    set previous [list cell $cell $lockup]
  }
  lassign [source_of $scan_output] kind name pin link_inversions
  if {$kind ne "cell" || $name ne [lindex $previous 1]} {
    fail "chain $chain: $scan_output is driven by $kind $name, the description says [lindex $previous 1]"
  }
  incr inversions $link_inversions
  if {$position == 0} {
    fail "chain $chain has no flop"
  }
  incr total_flops $position
  lappend chains [list $chain $scan_input $scan_output $position $inversions $segments $lockups]
  puts "chain_description: chain $chain: $position flops, [llength $segments] clock segments, [llength $lockups] lockup latches, $inversions inversions"
}
if {[llength $chains] != 16} {
  fail "[llength $chains] chains described, 16 expected"
}

# Write the view
set channel [open $target.new w]
puts $channel "# Generated by scripts/chain_description.tcl from $chain_file and $netlist_file"
puts $channel "#"
puts $channel "# Shift with scan_mode and scan_en at 1, and clk and fab_clk at 100 MHz. A chain takes as many"
puts $channel "# shift cycles as it has flops. Every scan flop inverts, and so does any inverter pair that"
puts $channel "# timing repair put on a link, which the count includes. With an odd count, scan_out gives the"
puts $channel "# complement of the bit shifted in. A lockup latch takes the clock of the flop before it, holds"
puts $channel "# while that clock is high, and neither inverts nor adds a shift cycle. Positions count flops"
puts $channel "# from scan_in (1) to scan_out."
puts $channel ""
puts $channel [format "%-6s %-12s %-13s %6s %11s %8s  %s" chain scan_in scan_out cycles inversions lockups clocks]
foreach item $chains {
  lassign $item chain scan_input scan_output length inversions segments lockups
  set clocks [join [lmap segment $segments {lindex $segment 0}] ","]
  puts $channel [format "%-6s %-12s %-13s %6d %11d %8d  %s" $chain $scan_input $scan_output $length $inversions [llength $lockups] $clocks]
}
puts $channel ""
puts $channel "# Segments: chain, clock, first and last position, first and last flop"
foreach item $chains {
  lassign $item chain scan_input scan_output length inversions segments lockups
  foreach segment $segments {
    lassign $segment clock first last first_cell last_cell
    puts $channel "segment $chain $clock $first $last $first_cell $last_cell"
  }
}
puts $channel ""
puts $channel "# Lockup latches: chain, latch, clock, after position"
foreach item $chains {
  lassign $item chain scan_input scan_output length inversions segments lockups
  foreach lockup $lockups {
    puts $channel "lockup $chain [join $lockup { }]"
  }
}
close $channel
file rename -force $target.new $target

set lengths [lmap item $chains {lindex $item 3}]
puts "chain_description: $total_flops flops in chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $total_lockups lockup latches"
puts "chain_description: [dict size $gate_of] flops and latches behind [llength [lsort -unique [dict values $gate_of]]] clock gates"
puts "chain_description: wrote $target"
