# Deliberate layout bug: a spare module's nearest ungated fab_clk leaf moved behind a clock gate

set path [lindex $argv 0]/flow/6_final.def
set limit_um 25.0
set gate ungated_leaf_removed_gate
set gated_net ungated_leaf_removed_gclk

# Read the placements and the pins of every net
set channel [open $path]
set text [read $channel]
close $channel
set section {}
set net {}
foreach line [split $text \n] {
  if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
    continue
  }
  if {[string match "END *" $line]} {
    set section {}
    continue
  }
  if {$section eq "COMPONENTS"} {
    if {[regexp {^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)} $line -> name master x y]} {
      set master_of($name) $master
      set place_of($name) [list $x $y]
    }
  } elseif {$section eq "NETS"} {
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      set pins_of($net) {}
    } elseif {[regexp {^\s*\+} $line]} {
      set net {}
    }
    if {$net ne {}} {
      foreach {whole inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
        lappend pins_of($net) $inst $pin
        set net_of($inst/$pin) $net
      }
      if {[string match "*;" $line]} {
        set net {}
      }
    }
  }
}
puts "fault: read [array size master_of] components and [array size pins_of] nets of $path"

# Walk fab_clk forward through buffers and inverters, stopping at gates, to its ungated leaves
if {![info exists net_of(PIN/fab_clk)]} {
  puts "fault: FAIL no fab_clk port in $path"
  exit 1
}
set pending [list $net_of(PIN/fab_clk)]
set leaves {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers {}
  foreach {inst pin} $pins_of($net) {
    if {$inst eq "PIN" || ![info exists master_of($inst)]} {
      continue
    }
    set master $master_of($inst)
    if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A" && [info exists net_of($inst/Y)]} {
      lappend pending $net_of($inst/Y)
    } elseif {$pin eq "CLK" && ![string match ICG* $master]} {
      lappend registers $inst
    }
  }
  if {[llength $registers]} {
    lappend leaves $net $registers
  }
}

# Measure each module's distance along the tracks to each leaf
proc distance {flops leaf} {
  set best 1e9
  foreach {inst pin} $::pins_of($leaf) {
    if {![info exists ::place_of($inst)]} {
      continue
    }
    lassign $::place_of($inst) x y
    foreach flop $flops {
      lassign $flop fx fy
      set best [expr {min($best, (abs($x - $fx) + abs($y - $fy)) / 1000.0)}]
    }
  }
  return $best
}
set flops_of [dict create]
foreach name [array names master_of spare_*] {
  if {[regexp {^(spare_\d+_\d+)_\d+$} $name -> module] && [string match SDFH* $master_of($name)]} {
    dict lappend flops_of $module $place_of($name)
  }
}

# Choose the module that leans most on one ungated leaf holding control-port registers, where a
# fix to the read time-out would take its clock. Its next ungated leaf must lie beyond the spares
# check's limit, or the fault would not apply. Keep 2 um clear of the limit on both sides, since
# the check measures from cell centres and this from cell origins.
set margin_um 2.0
set choice {}
set choice_next 0.0
dict for {module flops} $flops_of {
  set distances {}
  foreach {leaf registers} $leaves {
    lappend distances [list [distance $flops $leaf] $leaf $registers]
  }
  set distances [lsort -real -index 0 $distances]
  lassign [lindex $distances 0] nearest leaf registers
  set next [expr {[llength $distances] > 1 ? [lindex $distances 1 0] : 1e9}]
  if {$nearest <= $limit_um - $margin_um && [lsearch -glob $registers u_control_regs.*] >= 0 && $next > $choice_next} {
    set choice [list $module $leaf $registers $nearest]
    set choice_next $next
  }
}
if {$choice eq {} || $choice_next <= $limit_um + $margin_um} {
  puts "fault: FAIL no module leans on one ungated control-port leaf of fab_clk beyond $limit_um um"
  exit 1
}
lassign $choice module leaf registers nearest
puts [format "fault: %s is %.1f um from %s, its nearest ungated fab_clk leaf, and %.1f um from the next" \
  $module $nearest $leaf $choice_next]

# Put the leaf's registers behind a new gate placed at the leaf's driver. Only the connections
# change, which is all that the check reads.
lassign $place_of([lindex $registers 0]) x y
foreach {inst pin} $pins_of($leaf) {
  if {$pin eq "Y" && [info exists place_of($inst)]} {
    lassign $place_of($inst) x y
  }
}
set changes [list "- $leaf ( " "- $leaf ( $gate CLK ) ( "]
set moved {}
foreach inst $registers {
  lappend changes "( $inst CLK )" {}
  append moved " ( $inst CLK )"
}
set text [string map $changes $text]
regexp {\nCOMPONENTS (\d+) ;\n} $text header count
set text [string map [list $header "\nCOMPONENTS [incr count] ;\n    - $gate ICGx1_ASAP7_75t_R + PLACED ( $x $y ) N ;\n"] $text]
regexp {\nNETS (\d+) ;\n} $text header count
set text [string map [list $header "\nNETS [incr count] ;\n    - $gated_net ( $gate GCLK )$moved ;\n"] $text]
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "fault: planted [llength $registers] registers of $leaf behind $gate in $path"
