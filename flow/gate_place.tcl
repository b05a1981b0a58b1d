# Clock gate placement

# Move each gate of a register group to the centre of the registers it clocks, so that its
# branch of the tree starts among its leaves. Gates in front of the register files and the
# spares' gates stay where they are. Legalization follows in the calling stage.
set dbu [$block getDbUnitsPerMicron]
set gate_count 0
set distance_before 0.0
set distance_after 0.0
set worst_before 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Sum the register centres behind the gate
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set macro 0
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    if {[$sink isBlock]} {
      set macro 1
      break
    }
    set box [$sink getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$macro || $sinks == 0} {
    continue
  }

  # Put the gate's centre on theirs
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  set box [$inst getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {(abs($centre_x - $gate_x) + abs($centre_y - $gate_y)) / $dbu}]
  set distance_before [expr {$distance_before + $distance}]
  set worst_before [expr {max($worst_before, $distance)}]
  $inst setLocation [expr {round($centre_x - [$box dx] / 2.0)}] [expr {round($centre_y - [$box dy] / 2.0)}]
  $inst setPlacementStatus PLACED
  incr gate_count
}
if {$gate_count > 0} {
  puts [format "Gates: %d register clock gates moved to the centre of their registers, %.1f um on average and %.1f um at most" \
    $gate_count [expr {$distance_before / $gate_count}] $worst_before]
} else {
  puts "Gates: no register clock gates"
}
