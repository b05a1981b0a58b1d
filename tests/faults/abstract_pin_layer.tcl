# Deliberate test bug: an abstract pin on the wrong layer
# The AXI write-address valid pin moves from M4 to M3 in the abstract alone.
set path [lindex $argv 0]/handoff/idmap.lef
set channel [open $path]
set text [read $channel]
close $channel
set count [regsub {(\n  PIN axi_awvalid\n(?:[^\n]*\n)*?\s*LAYER) M4 ;} $text {\1 M3 ;} text]
if {$count == 0} {
  puts "fault: FAIL pin axi_awvalid on M4 not found in $path"
  exit 1
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "fault: planted $count change(s) in $path"
