# Deliberate test bug: the flow's power table of the routed layout cut off half-way, as a full disk or an interrupted copy leaves it
set path [lindex $argv 0]/power/instances.tsv
set channel [open $path]
set text [read $channel]
close $channel
set kept [expr {[string length $text] / 2}]
set channel [open $path w]
puts -nonewline $channel [string range $text 0 [expr {$kept - 1}]]
close $channel
puts "fault: cut $path to $kept of [string length $text] characters"
