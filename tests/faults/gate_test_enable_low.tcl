# Deliberate test bug: a clock gate's test enable tied low
# The first gate of flops in the routed netlist takes 1'b0 on SE, so in shift it passes the clock
# only while its own enable is high. The register files' gates and the spare gate are passed over.
set path [lindex $argv 0]/flow/6_final.v
set channel [open $path]
set text [read $channel]
close $channel

# Find the first gate of flops, named u_gate_* in the RTL, and tie its test enable low
set start 0
while {[regexp -start $start -indices {ICGx\w+\s+(\\\S+|\S+)\s*\([^;]*\.SE\(\s*([^()\s]+)\s*\)} $text match name net]} {
  set gate [string trimleft [string range $text {*}$name] \\]
  if {[regexp {\.u_gate_\w+\.u_icg$} $gate]} {
    set text [string replace $text {*}$net "1'b0"]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "fault: test enable of $gate tied low in $path"
    exit 0
  }
  set start [expr {[lindex $match 1] + 1}]
}
puts "fault: FAIL no clock gate of flops in $path"
exit 1
