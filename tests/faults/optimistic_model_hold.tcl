# Deliberate test bug: a timing model with an optimistic hold arc
# The SS functional model asks 30 ps less hold of one L2 address bit than the block does.
set path [lindex $argv 0]/handoff/idmap_func_ss.lib
set channel [open $path]
set text [read $channel]
close $channel
set pin [string first {pin("l2_req_addr[10]")} $text]
set arc [string first {timing_type : hold_rising;} $text $pin]
if {$pin < 0 || $arc < 0} {
  puts "fault: FAIL hold arc of l2_req_addr\[10\] not found in $path"
  exit 1
}

# Lower every value of the arc's rise and fall tables
set start $arc
for {set table 0} {$table < 2} {incr table} {
  set first [string first {values(} $text $start]
  set last [string first {);} $text $first]
  set values [string range $text $first $last]
  set lowered [regsub -all {\-?[0-9]+\.?[0-9]*} [string map {values( @} $values] {[format %.2f [expr {&- 30}]]}]
  set lowered "values([subst -novariables -nobackslashes [string range $lowered 1 end]]"
  set text [string replace $text $first $last $lowered]
  set start [expr {$first + [string length $lowered]}]
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "fault: planted 2 change(s) in $path"
