# Deliberate test bug: the read response's beat_count gate loses its reset term
# A core reset in mid-burst then leaves beat_count where it was, and the next line on that ID is
# written from the wrong beat. The bench misses it, so the closed gate check must not.
source [file join [file dirname [info script]] edit.tcl]

set path rtl/read_response.sv
set channel [open $path]
set text [read $channel]
close $channel

# Find the clock of the block that loads beat_count
set clock ""
foreach block [split [regsub -all {always_ff} $text "\x01"] "\x01"] {
  if {[regexp {beat_count\s*\[[^\]]*\]\s*<=} $block] && [regexp {^\s*@\s*\(\s*posedge\s+(\w+)\s*\)} $block -> clock]} {
    break
  }
  set clock ""
}
if {$clock eq "" || $clock eq "clk"} {
  puts "fault: FAIL beat_count is not on a gated clock in $path"
  exit 1
}

# Find the enable of the gate that drives that clock
set enable ""
foreach instance [split [regsub -all {\mclock_gate\M} $text "\x01"] "\x01"] {
  if {[regexp "\\.gated_clk\\s*\\(\\s*$clock\\s*\\)" $instance] && [regexp {\.enable\s*\(([^\n]*)\),?\n} $instance -> enable]} {
    break
  }
  set enable ""
}
if {$enable eq ""} {
  puts "fault: FAIL no clock gate drives $clock in $path"
  exit 1
}

# Follow an enable that is a named signal to its assignment
set enable [string trim $enable]
set name ""
if {[regexp {^\w+$} $enable]} {
  set name $enable
  if {![regexp "\\massign\\s+$name\\s*=\\s*(\[^;\]*);" $text -> enable]} {
    puts "fault: FAIL no assignment of $name in $path"
    exit 1
  }
}

# Take the reset term out of that enable alone
set reduced $enable
if {![regsub {\s*\|\|\s*!\s*\w*rst\w*} $reduced {} reduced] && ![regsub {!\s*\w*rst\w*\s*\|\|\s*} $reduced {} reduced]} {
  puts "fault: FAIL no reset term in the enable of the gate on $clock: $enable"
  exit 1
}
regsub -all {[][{}()*+?.\\^$|]} $enable {\\&} pattern
regsub -all {[&\\]} $reduced {\\&} replacement
if {$name eq ""} {
  plant $path "\\.enable(\\s*)\\($pattern\\)" ".enable\\1($replacement)"
} else {
  plant $path "(\\massign\\s+$name\\s*=\\s*)$pattern;" "\\1$replacement;"
}
