# A1 netlist change on spare cells

set hold_corner 1
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set ::clock_tree_built 1
load_design $::env(A1_START)/6_final.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch_dir $::env(A1_PATCH_DIR)

# Places and lookups
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Note every net's pins, to find the touched nets at the end
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# Lift dont_touch from the spares and their tie nets while they are wired, and put it back at the end
set untouchable {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend untouchable $net
  }
}

# Collect the free spares by type, with the tie nets of each module
set free [dict create]
set tie_low {}
set tie_high {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_(\d+)$} [$inst getName] -> row column index]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set type [lindex [split $master _] 0]
  if {$type eq "TIELOx1"} {
    lappend tie_low [list [[$inst findITerm L] getNet] [center $inst]]
    continue
  }
  if {$type eq "TIEHIx1"} {
    lappend tie_high [list [[$inst findITerm H] getNet] [center $inst]]
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![string match spare_* [$net getName]]} {
      set busy 1
    }
  }
  if {!$busy} {
    dict lappend free $master [list $inst [center $inst]]
  }
}
puts "A1 spares: [tcl::mathop::+ {*}[lmap {master items} $free {llength $items}]] free cells in [llength $tie_low] modules"

# Take the nearest free spare of a type
proc take_spare {master point} {
  if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    error "no free spare $master left"
  }
  set best -1
  set best_distance 1e9
  set items [dict get $::free $master]
  for {set i 0} {$i < [llength $items]} {incr i} {
    set gap [distance [lindex $items $i 1] $point]
    if {$gap < $best_distance} {
      set best $i
      set best_distance $gap
    }
  }
  set item [lindex $items $best]
  dict set ::free $master [lreplace $items $best $best]
  set inst [lindex $item 0]
  lappend ::used [list $inst $master [lindex $item 1]]
  return $inst
}
set used {}

# Find the nearest tie net of a level
proc nearest_tie {level point} {
  set best {}
  set best_distance 1e9
  foreach item [expr {$level ? $::tie_high : $::tie_low}] {
    set gap [distance [lindex $item 1] $point]
    if {$gap < $best_distance} {
      set best [lindex $item 0]
      set best_distance $gap
    }
  }
  return $best
}

# Move a pin from its net to another
proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

# Read the patch: its ports on A0, the new registers and the mapped gates
set port_nets [dict create]
set sinks {}
set new_registers {}
set gates {}
set aliases {}
set channel [open $patch_dir/patch_ports.txt]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    input {
      dict set port_nets [lindex $words 1] [find_net [lindex $words 2]]
    }
    register {
      lappend new_registers [list [lindex $words 1] [lindex $words 2]]
    }
    output {
      lappend sinks [lrange $words 1 end]
    }
  }
}
close $channel
set channel [open $patch_dir/edits.txt]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] eq "gate"} {
    lappend gates [lrange $words 1 end]
  } elseif {[lindex $words 0] eq "alias"} {
    lappend aliases [lrange $words 1 end]
  }
}
close $channel
puts "A1 patch: [llength $gates] gates, [llength $new_registers] new registers, [llength $sinks] changed or new register inputs"

# Find the patch's place from the registers that it feeds
set xs {}
set ys {}
foreach sink $sinks {
  if {[lindex $sink 1] eq "pin"} {
    lassign [center [find_inst [lindex $sink 2]]] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] == 0} {
  foreach port [dict keys $port_nets] {
    set driver [[dict get $port_nets $port] getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [center [$driver getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set anchor [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
puts [format "A1 patch: centred at %.1f %.1f um" {*}$anchor]

# Take a spare flop for each new register, nearest the patch
set register_cells [dict create]
foreach item $new_registers {
  lassign $item port name
  set inst [take_spare SDFHx1_ASAP7_75t_R $anchor]
  dict set register_cells $name $inst
  set net [odb::dbNet_create $block "a1_[$inst getName]_q"]
  rewire [$inst findITerm QN] $net
  dict set port_nets $port $net
}

# Make a net for every other patch net
set gate_nets [dict create]
proc patch_net {name} {
  if {[dict exists $::port_nets $name]} {
    return [dict get $::port_nets $name]
  }
  if {![dict exists $::gate_nets $name]} {
    dict set ::gate_nets $name [odb::dbNet_create $::block "a1_net_[string trim $name _]"]
  }
  return [dict get $::gate_nets $name]
}

# Place of a patch net: its driver, or else the middle of its loads
proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  set points [lmap iterm [$net getITerms] {center [$iterm getInst]}]
  if {[llength $points] == 0} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Join the sinks to their patch outputs, first so that they give the gates a place
set old_nets {}
set output_of [dict create]
foreach alias $aliases {
  dict set output_of [lindex $alias 0] [lindex $alias 1]
}
foreach sink $sinks {
  set port [lindex $sink 0]
  set source [expr {[dict exists $output_of $port] ? [dict get $output_of $port] : $port}]
  switch [lindex $sink 1] {
    pin {
      set iterm [[find_inst [lindex $sink 2]] findITerm [lindex $sink 3]]
    }
    new {
      set iterm [[dict get $register_cells [lindex $sink 2]] findITerm [lindex $sink 3]]
    }
    default {
      error "the patch changes the output [lindex $sink 2], which a metal-only change can't reach here"
    }
  }
  set old [$iterm getNet]
  if {[string match {1'b*} $source]} {
    set net [nearest_tie [string index $source end] [center [$iterm getInst]]]
  } else {
    set net [patch_net $source]
  }
  if {$old ne "NULL" && ![string match spare_* [$old getName]]} {
    lappend old_nets $old
  }
  rewire $iterm $net
}

# Take a spare for each gate, those with the most placed neighbours first
set patch_gates {}
set pending $gates
while {[llength $pending] > 0} {
  set best -1
  set best_count -1
  set best_point {}
  for {set i 0} {$i < [llength $pending]} {incr i} {
    set gate [lindex $pending $i]
    set points {}
    foreach {pin name} [lrange $gate 2 end] {
      if {[string match {1'b*} $name]} {
        continue
      }
      set point [net_place [patch_net $name]]
      if {$point ne {}} {
        lappend points $point
      }
    }
    if {[llength $points] > $best_count} {
      set best $i
      set best_count [llength $points]
      set best_point $points
    }
  }
  set gate [lindex $pending $best]
  set pending [lreplace $pending $best $best]
  if {$best_count > 0} {
    set point [list [expr {[tcl::mathop::+ {*}[lmap p $best_point {lindex $p 0}]] / $best_count}] \
      [expr {[tcl::mathop::+ {*}[lmap p $best_point {lindex $p 1}]] / $best_count}]]
  } else {
    set point $anchor
  }
  set inst [take_spare [lindex $gate 1] $point]
  lappend patch_gates $inst
  foreach {pin name} [lrange $gate 2 end] {
    if {[string match {1'b*} $name]} {
      rewire [$inst findITerm $pin] [nearest_tie [string index $name end] [center $inst]]
    } else {
      rewire [$inst findITerm $pin] [patch_net $name]
    }
  }
}

# Move each gate to the free spare of its type nearest the middle of its neighbours, until none
# moves, since the first choice knew only the neighbours placed before it
proc neighbours_middle {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_* [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [center [$other getInst]]
      }
    }
  }
  if {[llength $points] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
}
proc tie_back {inst} {
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set tie [find_net ${prefix}_[expr {[llength $inputs] == 1 ? 21 : 22}]_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      rewire $iterm $tie
    } elseif {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}
set moves 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set moved 0
  for {set i 0} {$i < [llength $patch_gates]} {incr i} {
    set inst [lindex $patch_gates $i]
    set master [[$inst getMaster] getName]
    set middle [neighbours_middle $inst]
    if {$middle eq {} || [llength [dict get $free $master]] == 0} {
      continue
    }
    set here [distance [center $inst] $middle]
    set best [lindex [lsort -real -index 1 [lmap item [dict get $free $master] {list [lindex $item 0] [distance [lindex $item 1] $middle]}]] 0]
    if {[lindex $best 1] >= $here - 1.0} {
      continue
    }
    set target [take_spare $master $middle]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        rewire [$target findITerm [[$iterm getMTerm] getName]] $net
      }
    }
    tie_back $inst
    set index [lsearch -index 0 -exact $used $inst]
    set used [lreplace $used $index $index]
    dict lappend free $master [list $inst [center $inst]]
    lset patch_gates $i $target
    incr moved
  }
  incr moves $moved
  if {$moved == 0} {
    break
  }
}
puts "A1 patch: $moves moves of gates towards their neighbours"

# Clock the new flops from the nearest leaf of the fabric tree, and give them scan enable
set leaves [dict create]
foreach cell [all_registers -clock fab_clk -edge_triggered -cells] {
  set inst [find_inst [get_full_name $cell]]
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![string match spare_* [$net getName]]} {
    dict lappend leaves [$net getName] [center $inst]
  }
}
set enables [dict create]
foreach net [$block getNets] {
  if {[regexp {^scan_enable_\d+_\d+$} [$net getName]]} {
    dict set enables [$net getName] [center [[$net getFirstOutput] getInst]]
  }
}
proc nearest_in {table point} {
  set best {}
  set best_distance 1e9
  dict for {name points} $table {
    foreach item $points {
      set gap [distance $item $point]
      if {$gap < $best_distance} {
        set best $name
        set best_distance $gap
      }
    }
  }
  return $best
}
dict for {name inst} $register_cells {
  set point [center $inst]
  set leaf [nearest_in $leaves $point]
  set enable [nearest_in [dict map {key value} $enables {list $value}] $point]
  rewire [$inst findITerm CLK] [find_net $leaf]
  rewire [$inst findITerm SE] [find_net $enable]
  puts [format "A1 register %s on %s at %.1f %.1f um, clock %s, scan enable %s" $name [$inst getName] {*}$point $leaf $enable]
}

# Sweep the gates that the change leaves without loads: tie their inputs and free their outputs
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}
set swept {}
set work [lmap net $old_nets {$net getName}]
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set tie [nearest_tie 0 [center $inst]]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    } else {
      rewire $iterm $tie
      lappend work [$input getName]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend swept $inst
}
puts "A1 sweep: [llength $swept] gates of A0 left without loads, inputs tied low"
foreach inst $swept {
  puts [format "A1 swept %s %s at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] {*}[center $inst]]
}

# Read A0's chains
set chains {}
set channel [open $::env(A1_A0_CHAINS)]
set header {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    lappend header $line
  } elseif {[string trim $line] ne ""} {
    lappend chains [split [string trim $line] " "]
  }
}
close $channel
set clock_of [dict create]
foreach clock {clk fab_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clock_of [string map {\\ {}} [get_full_name $cell]] $clock
  }
}
proc element_inst {name} {
  if {[dict exists $::register_cells $name]} {
    return [dict get $::register_cells $name]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no chain cell $name"
  }
  return $inst
}
proc element_clock {name} {
  if {[dict exists $::register_cells $name]} {
    return fab_clk
  }
  if {[string match DLL* [[[element_inst $name] getMaster] getName]]} {
    return lockup
  }
  return [dict get $::clock_of $name]
}
set lengths {}
foreach chain $chains {
  lappend lengths [llength [lsearch -all -inline -not [lrange $chain 3 end] scan_lockup_*]]
}
set longest_allowed [expr {[tcl::mathfunc::min {*}$lengths] + 2}]
puts "A1 scan: A0 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Cost of putting a point between two chain cells
proc detour {from to point} {
  set a [center [element_inst $from]]
  set b [center [element_inst $to]]
  return [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
}

# Put each new flop in the fabric part of a chain, where there is room and the detour is least
set room [lmap length $lengths {expr {$longest_allowed - $length}}]
set left {}
foreach name [lsort [dict keys $register_cells]] {
  set inst [dict get $register_cells $name]
  set point [center $inst]
  set best {}
  set best_cost 1e9
  for {set c 0} {$c < [llength $chains]} {incr c} {
    if {[lindex $room $c] <= 0} {
      continue
    }
    set elements [lrange [lindex $chains $c] 3 end]
    for {set i 0} {$i < [llength $elements] - 1} {incr i} {
      set here [lindex $elements $i]
      set next [lindex $elements [expr {$i + 1}]]
      if {[element_clock $next] ne "fab_clk" || [element_clock $here] eq "clk"
          || ([string match *stage1* $here] && [string match *stage2* $next])} {
        continue
      }
      set cost [detour $here $next $point]
      if {$cost < $best_cost} {
        set best [list $c $i]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    lappend left $name
    continue
  }
  lassign $best c i
  set chain [lindex $chains $c]
  lset chains $c [linsert $chain [expr {$i + 4}] $name]
  lset room $c [expr {[lindex $room $c] - 1}]
  puts [format "A1 scan: %s into chain %d after %s, %.1f um longer" $name $c [lindex $chain [expr {$i + 3}]] $best_cost]
}

# Put the rest in groups between two core flops of other chains, with a lockup latch on each side
while {[llength $left] > 0} {
  set best {}
  set best_cost 1e9
  set first [dict get $register_cells [lindex $left 0]]
  set point [center $first]
  for {set c 0} {$c < [llength $chains]} {incr c} {
    if {[lindex $room $c] <= 0} {
      continue
    }
    set elements [lrange [lindex $chains $c] 3 end]
    for {set i 0} {$i < [llength $elements] - 1} {incr i} {
      set here [lindex $elements $i]
      set next [lindex $elements [expr {$i + 1}]]
      if {[element_clock $here] ne "clk" || [element_clock $next] ne "clk"
          || ([string match *stage1* $here] && [string match *stage2* $next])} {
        continue
      }
      set cost [detour $here $next $point]
      if {$cost < $best_cost} {
        set best [list $c $i]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error "no chain has room for [llength $left] more flops"
  }
  lassign $best c i
  set count [expr {min([lindex $room $c], [llength $left])}]
  set group [lrange $left 0 [expr {$count - 1}]]
  set left [lrange $left $count end]
  set chain [lindex $chains $c]
  set here [lindex $chain [expr {$i + 3}]]
  set entry [take_spare DLLx1_ASAP7_75t_R [center [element_inst $here]]]
  set exit [take_spare DLLx1_ASAP7_75t_R [center [dict get $register_cells [lindex $group end]]]]
  rewire [$entry findITerm CLK] [[[element_inst $here] findITerm CLK] getNet]
  rewire [$exit findITerm CLK] [[[dict get $register_cells [lindex $group end]] findITerm CLK] getNet]
  set inserted [concat [list [$entry getName]] $group [list [$exit getName]]]
  lset chains $c [concat [lrange $chain 0 [expr {$i + 3}]] $inserted [lrange $chain [expr {$i + 4}] end]]
  lset room $c [expr {[lindex $room $c] - $count}]
  dict set lockups [$entry getName] 1
  dict set lockups [$exit getName] 1
  puts [format "A1 scan: %s into chain %d after %s, between lockups %s and %s" [join $group ", "] $c $here \
    [$entry getName] [$exit getName]]
}

# Rewire the scan path through every new cell, keeping any buffer that A0 has on it
proc scan_input {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}
proc scan_output {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
}
proc output_net {inst} {
  set term [scan_output $inst]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $::block "a1_[$inst getName]_scan"]
  }
  return [$term getNet]
}
set added [dict create]
foreach name [dict keys $register_cells] {
  dict set added $name 1
}
if {[info exists lockups]} {
  foreach name [dict keys $lockups] {
    dict set added $name 1
  }
}
for {set c 0} {$c < [llength $chains]} {incr c} {
  set elements [lrange [lindex $chains $c] 3 end]
  for {set i 0} {$i < [llength $elements]} {incr i} {
    set name [lindex $elements $i]
    if {![dict exists $added $name]} {
      continue
    }
    set inst [element_inst $name]
    set previous [lindex $elements [expr {$i - 1}]]
    if {[dict exists $added $previous]} {
      rewire [scan_input $inst] [output_net [element_inst $previous]]
    } else {
      set j $i
      while {[dict exists $added [lindex $elements $j]]} {
        incr j
      }
      rewire [scan_input $inst] [[scan_input [element_inst [lindex $elements $j]]] getNet]
    }
    set following [lindex $elements [expr {$i + 1}]]
    if {![dict exists $added $following]} {
      rewire [scan_input [element_inst $following]] [output_net $inst]
    }
  }
}

# Write the chain description, naming the new flops by their spare cells, and the chain lengths
# for the shift run, which can't tell a spare lockup latch by its name
set file [open $results/scan_chains.txt w]
foreach line $header {
  puts $file $line
}
set lengths {}
foreach chain $chains {
  set line {}
  set flops 0
  foreach name $chain {
    lappend line [expr {[dict exists $register_cells $name] ? [[dict get $register_cells $name] getName] : $name}]
  }
  foreach name [lrange $chain 3 end] {
    if {[string match SDFH* [[[element_inst $name] getMaster] getName]]} {
      incr flops
    }
  }
  puts $file [join $line " "]
  lappend lengths $flops
}
close $file
set file [open $results/scan_lengths.f w]
for {set c 0} {$c < [llength $lengths]} {incr c} {
  puts $file "+length$c=[lindex $lengths $c]"
}
close $file
puts "A1 chains: [join $lengths { }]"

# Buffer the nets whose small spare driver can't meet the slew limit over its wires, each with the
# spare buffer nearest its driver, in up to three rounds. A0's own drivers were sized by repair.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\w+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [element_inst $name]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match spare_* [[$driver getInst] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Aim well under the library's 320 ps, since the routes of the patch nets run longer than the
# placement estimate
set_max_transition 200 [current_design]
# Take the nearest free spare that can serve as a buffer: a buffer, or an AND2x2 or OR2x2 with
# both inputs on the net, since a module holds only two buffers
proc take_buffer {point} {
  set best {}
  set best_distance 1e9
  foreach master {BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R} {
    foreach item [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}] {
      set gap [distance [lindex $item 1] $point]
      if {$gap < $best_distance} {
        set best $master
        set best_distance $gap
      }
    }
  }
  if {$best eq {}} {
    error "no free spare buffer left"
  }
  return [take_spare $best $point]
}
set buffered 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set nets [slew_violators]
  if {[llength $nets] == 0} {
    break
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    set buffer [take_buffer [center [$driver getInst]]]
    set output [odb::dbNet_create $block "a1_[$buffer getName]_y"]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        rewire $iterm $output
      }
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        rewire $iterm $net
      } elseif {[$iterm isOutputSignal]} {
        rewire $iterm $output
      }
    }
    incr buffered
  }
  puts "A1 slew: round $round, [llength $nets] nets over the limit, each given a spare buffer"
}
estimate_parasitics -placement
puts "A1 slew: $buffered spare buffers, [llength [slew_violators]] nets left over the limit by the placement estimate"

# Pad the hold paths into the registers and latches on changed nets that end under the flow's
# margin, each with the spare hold buffer nearest its end, where setup has room for it. A scan
# input takes a plain buffer, which the chain checks follow.
set hold_margin 15.0
set padded 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach net [$block getNets] {
    if {[dict exists $before [$net getName]] && [dict get $before [$net getName]] eq [net_pins $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {![[$inst getMaster] isSequential] || $pin ni {D SI}} {
        continue
      }
      set sta_pin [get_pins "[$inst getName]/$pin"]
      if {[get_property $sta_pin slack_min] < $hold_margin && [get_property $sta_pin slack_max] > 100.0} {
        lappend short $iterm
      }
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach iterm $short {
    set master [expr {[llength [dict get $free HB1xp67_ASAP7_75t_R]] ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    if {[[$iterm getMTerm] getName] eq "SI" && [llength [dict get $free BUFx2_ASAP7_75t_R]]} {
      set master BUFx2_ASAP7_75t_R
    }
    set buffer [take_spare $master [center [$iterm getInst]]]
    set output [odb::dbNet_create $block "a1_[$buffer getName]_y"]
    rewire [$buffer findITerm A] [$iterm getNet]
    rewire $iterm $output
    rewire [$buffer findITerm Y] $output
    incr padded
  }
  puts "A1 hold: round $round, [llength $short] ends under $hold_margin ps, each given a spare hold buffer"
}
puts "A1 hold: $padded spare hold buffers"

# Report the spares taken
foreach item $used {
  lassign $item inst master point
  puts [format "A1 spare %s %s at %.1f %.1f um" [lindex [split $master _] 0] [$inst getName] {*}$point]
}
set counts [dict create]
foreach item $used {
  dict incr counts [lindex [split [lindex $item 1] _] 0]
}
puts "A1 spares used: [llength $used], [join [lmap {type count} $counts {format {%s %d} $type $count}] {, }]"

# Find the touched nets. A net that lost a pin loses its wires too, so that no wire is left on a
# pin of another net; one that only gained pins keeps them, and the router adds the new branches.
set touched {}
set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [net_pins $net]
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  lappend touched $name
  set lost [expr {[dict exists $before $name] ? [llength [lmap pin [dict get $before $name] {expr {$pin in $pins ? [continue] : $pin}}]] : 0}]
  set wire [$net getWire]
  if {$lost && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
dict for {name pins} $before {
  if {[$block findNet $name] eq "NULL"} {
    lappend touched $name
  }
}
puts "A1 nets cleared: $cleared touched nets lost a pin and their wires"
set file [open $results/touched_nets.txt w]
foreach name [lsort $touched] {
  puts $file $name
  puts "A1 touched $name"
}
close $file
puts "A1 nets touched: [llength $touched]"

foreach object $untouchable {
  $object setDoNotTouch 1
}

save_stage 7_a1_edit
