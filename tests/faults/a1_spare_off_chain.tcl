# Deliberate layout bug: a spare flop that A1 uses is left off its chain
# The first used spare flop of A1's chains that a flop follows is bypassed in the placed view of
# A1, its scan input tied low again, and the chain description leaves it out.
source [file join [file dirname [info script]] edit.tcl]
set folder [lindex $argv 0]/a1

# Quote a name for a pattern, and write it as the DEF does
proc pattern_of {name} {
  return [regsub -all {[][\\.$^*+?(){}|]} $name {\\&}]
}
proc def_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find the first used spare flop and the cell after it
set channel [open $folder/scan_chains.txt]
set spare {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set cells [lrange $line 3 end]
  foreach index [lsearch -all -regexp $cells {^spare_\d+_\d+_[01]$}] {
    set next [lindex $cells [expr {$index + 1}]]
    if {![string match spare_*_20 $next] && ![string match scan_lockup_* $next]} {
      set spare [lindex $cells $index]
      break
    }
  }
  if {$spare ne {}} {
    break
  }
}
close $channel
if {$spare eq {}} {
  puts "fault: FAIL no used spare flop in $folder/scan_chains.txt"
  exit 1
}
puts "fault: leaving $spare off its chain, ahead of $next"

# Bypass it: the next cell takes its scan input, and its own goes back to the module's tie net
set def $folder/7_a1_placed.def
set next_pin "( [def_name $next] SI )"
set spare_pin "( $spare SI )"
plant $def " [pattern_of $next_pin]" {}
plant $def [pattern_of $spare_pin] $next_pin
regexp {^(spare_\d+_\d+)_} $spare -> module
plant $def "^(\\s*- ${module}_21_net)" "\\1 $spare_pin"
plant $folder/scan_chains.txt " [pattern_of $spare]( |$)" {\1}
