# Scan chain stitching

set chain_count 16
set group_size 32
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Tell whether a flop's clock pin is tied, as on an unused spare
proc clock_tied {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Follow a clock pin back to its port through buffers and clock gates (CLK to GCLK), and give
# the port with the gate nearest the pin, which is empty for a flop on an ungated net
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      if {$gate eq {}} {
        set gate [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return {}
}

# Collect the scan flops with their places, leaving out spares with a tied clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [clock_tied $inst]} {
    continue
  }
  set name [$inst getName]
  lassign [clock_source $inst] clock gate
  if {$clock ni {clk fab_clk}} {
    error "scan flop $name has neither the core nor the fabric clock"
  }
  set box [$inst getBBox]
  dict set flops $name [list $inst $clock \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {$gate eq {} ? $clock : $gate}]]
}
set flop_count [dict size $flops]
set core_count [llength [lsearch -all -exact [lmap flop [dict values $flops] {lindex $flop 1}] clk]]
set gated_count 0
set gates [dict create]
dict for {name flop} $flops {
  lassign $flop inst clock x y branch
  if {$branch ne $clock} {
    incr gated_count
    dict incr gates $branch
  }
}
puts "Scan: $flop_count scan flops, $core_count on clk and [expr {$flop_count - $core_count}] on fab_clk"
puts "Scan: $gated_count scan flops behind [dict size $gates] clock gates"

# Tell whether one flop feeds another's data input directly or through a buffer or inverter
proc feeds {from to} {
  set net [[$to findITerm D] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst eq $from} {
      return 1
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Keep each synchronizer's second stage right behind its first, so no chain ends on a first stage
set units {}
set paired [dict create]
set pairs 0
dict for {name flop} $flops {
  set index [string last stage1 $name]
  if {$index >= 0} {
    set partner [string replace $name $index [expr {$index + 5}] stage2]
    if {[dict exists $flops $partner] && [feeds [lindex $flop 0] [lindex [dict get $flops $partner] 0]]} {
      dict set paired $partner $name
      incr pairs
    }
  }
}
dict for {name flop} $flops {
  if {[dict exists $paired $name]} {
    continue
  }
  set members [list $name]
  set index [string last stage1 $name]
  if {$index >= 0} {
    set partner [string replace $name $index [expr {$index + 5}] stage2]
    if {[dict exists $paired $partner]} {
      lappend members $partner
    }
  }
  lappend units [list [lindex $flop 2] [lindex $flop 3] $members]
}
puts "Scan: $pairs synchronizer pairs kept together"
if {[tcl::mathop::+ {*}[lmap unit $units {llength [lindex $unit 2]}]] != $flop_count} {
  error "synchronizer pairing lost flops"
}

# Cut the die into vertical strips of equal flop counts, one chain each
set units [lsort -real -index 0 $units]
set chains {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set boundary [expr {int(round(($chain + 1) * double($flop_count) / $chain_count))}]
  set members {}
  while {$taken < $boundary} {
    set pick 0
    if {$boundary - $taken == 1} {
      while {$pick < [llength $units] && [llength [lindex $units $pick 2]] == 2} {
        incr pick
      }
      if {$pick == [llength $units]} {
        error "no single flop left to even out chain $chain"
      }
    }
    set unit [lindex $units $pick]
    set units [lreplace $units $pick $pick]
    lappend members $unit
    incr taken [llength [lindex $unit 2]]
  }
  lappend chains $members
}

# Order places up the west half of a strip and down the east half, split at their median or at
# the middle given
proc serpentine {units {middle {}}} {
  if {[llength $units] == 0} {
    return {}
  }
  if {$middle eq {}} {
    set middle [lindex [lsort -real [lmap unit $units {lindex $unit 0}]] [expr {[llength $units] / 2}]]
  }
  set up {}
  set down {}
  foreach unit $units {
    if {[lindex $unit 0] < $middle} {
      lappend up $unit
    } else {
      lappend down $unit
    }
  }
  return [concat [lsort -real -increasing -index 1 $up] [lsort -real -decreasing -index 1 $down]]
}

# Keep the flops of one gate branch together, so that scan neighbours share a clock arrival and
# no hold buffer is spent on the link. The branches follow the strip's serpentine by their centres,
# and each is a small serpentine of its own. Give the order and the places where fabric flops may
# go in without splitting a branch.
proc order_branches {units} {
  set branches [dict create]
  foreach unit $units {
    dict lappend branches [lindex [dict get $::flops [lindex $unit 2 0]] 4] $unit
  }
  if {[dict size $branches] < 2} {
    return [list [serpentine $units] [expr {[llength $units] / 2}]]
  }
  set middle [lindex [lsort -real [lmap unit $units {lindex $unit 0}]] [expr {[llength $units] / 2}]]
  set centres {}
  dict for {branch members} $branches {
    set xs [lmap unit $members {lindex $unit 0}]
    set ys [lmap unit $members {lindex $unit 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $branch]
  }
  set ordered {}
  set boundaries {}
  foreach centre [serpentine $centres $middle] {
    if {[llength $ordered] > 0} {
      lappend boundaries [llength $ordered]
    }
    set ordered [concat $ordered [serpentine [dict get $branches [lindex $centre 2]]]]
  }
  return [list $ordered $boundaries]
}

# Start and end every chain on core flops, as scan_in and scan_out are timed on the core clock,
# and put the fabric flops between the way up and the way down, at the branch boundary nearest
# the middle. Without by_branch the flops follow the serpentine alone, which is kept to report
# what the branch order saves.
proc order_chain {members {by_branch 1}} {
  set core {}
  set fabric {}
  foreach unit $members {
    if {[lindex [dict get $::flops [lindex $unit 2 0]] 1] eq "clk"} {
      lappend core $unit
    } else {
      lappend fabric $unit
    }
  }
  set half [expr {[llength $core] / 2}]
  if {$by_branch} {
    lassign [order_branches $core] core boundaries
    foreach boundary $boundaries {
      if {abs($boundary - [llength $core] / 2.0) < abs($half - [llength $core] / 2.0)} {
        set half $boundary
      }
    }
    set fabric [lindex [order_branches $fabric] 0]
  } else {
    set core [serpentine $core]
    set fabric [serpentine $fabric]
  }
  set ordered {}
  foreach unit [concat [lrange $core 0 [expr {$half - 1}]] $fabric [lrange $core $half end]] {
    foreach name [lindex $unit 2] {
      lappend ordered $name
    }
  }
  return $ordered
}

# Count the links between flops of one clock on different gate branches
proc branch_crossings {order} {
  set count 0
  set previous {}
  foreach name $order {
    lassign [dict get $::flops $name] inst clock x y branch
    if {$previous ne {} && [lindex $previous 0] eq $clock && [lindex $previous 1] ne $branch} {
      incr count
    }
    set previous [list $clock $branch]
  }
  return $count
}

# Give a flop's output a net, making one if it drives nothing yet
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $term connect $net
  }
  return $net
}

# Place a new cell at a point, leaving legalization to detailed placement
proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Find the net of a port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from a net, replacing the constant that the RTL ties it to
proc drive_scan_out {port net} {
  set port_net [port_net $port]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      $driver disconnect
    } elseif {[string match BUF* [$master getName]]} {
      set input [[$driver getInst] findITerm A]
      set source [[$input getNet] getFirstOutput]
      if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
        error "$port is driven by logic, not by a constant"
      }
      $input disconnect
      $input connect $net
      return
    } else {
      error "$port is driven by [$master getName], not by a constant"
    }
  }
  set box [[lindex [$port_net getBTerms] 0] getBBox]
  set buffer [add_cell BUFx2_ASAP7_75t_R "scan_out_buffer_[regsub -all {\D} $port {}]" \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu) + 3.0}]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Stitch each chain, with a lockup latch where it passes from one clock to the other
set description {}
set lockups 0
set lengths {}
set orders {}
set crossings_before 0
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [order_chain [lindex $chains $chain]]
  lappend orders $order
  incr crossings_before [branch_crossings [order_chain [lindex $chains $chain] 0]]
  incr crossings [branch_crossings $order]
  set previous [port_net "scan_in\[$chain\]"]
  set previous_clock {}
  set previous_inst {}
  set elements {}
  set chain_lockups 0
  foreach name $order {
    lassign [dict get $flops $name] inst clock x y
    if {$previous_clock ne {} && $clock ne $previous_clock} {
      set clock_net [[$previous_inst findITerm CLK] getNet]
      set lockup_name "scan_lockup_${chain}_$chain_lockups"
      incr chain_lockups
      set lockup [add_cell DLLx1_ASAP7_75t_R $lockup_name $x $y]
      set lockup_net [odb::dbNet_create $block "${lockup_name}_q"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $clock_net
      [$lockup findITerm Q] connect $lockup_net
      set previous $lockup_net
      lappend elements $lockup_name
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    lappend elements [string map {\\ {}} $name]
    set previous [output_net $inst]
    set previous_clock $clock
    set previous_inst $inst
  }
  drive_scan_out "scan_out\[$chain\]" $previous
  lappend lengths [llength $order]
  lappend description [concat $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements]
}
puts "Scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
puts "Scan: $crossings links cross gate branches, $crossings_before in location order alone"

# Buffer scan_en: a cell per group of nearby flops, one per chain above them
set scan_enable [port_net scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]
  set group_buffers {}
  for {set start 0} {$start < [llength $order]} {incr start $group_size} {
    set group [lrange $order $start [expr {$start + $group_size - 1}]]
    set xs [lmap name $group {lindex [dict get $flops $name] 2}]
    set ys [lmap name $group {lindex [dict get $flops $name] 3}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set suffix "${chain}_[expr {$start / $group_size}]"
    set buffer [add_cell BUFx4_ASAP7_75t_R scan_enable_buffer_$suffix $x $y]
    set net [odb::dbNet_create $block scan_enable_$suffix]
    [$buffer findITerm Y] connect $net
    foreach name $group {
      [[lindex [dict get $flops $name] 0] findITerm SE] connect $net
    }
    lappend group_buffers [list $buffer $x $y]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap item $group_buffers {lindex $item 1}]] / [llength $group_buffers]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $group_buffers {lindex $item 2}]] / [llength $group_buffers]}]
  set chain_buffer [add_cell BUFx12f_ASAP7_75t_R scan_enable_buffer_$chain $x $y]
  set chain_net [odb::dbNet_create $block scan_enable_$chain]
  [$chain_buffer findITerm A] connect $scan_enable
  [$chain_buffer findITerm Y] connect $chain_net
  foreach item $group_buffers {
    [[lindex $item 0] findITerm A] connect $chain_net
  }
}

# Write the chain description for the hand-off and the shift simulation
set chain_file $results/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_file $::env(SCAN_CHAINS)
}
set file [open $chain_file w]
puts $file "# Scan chains of $design, one line each: chain, scan input, scan output, then the cells in shift order"
puts $file "# Every scan flop stores the inverse of its scan input; the lockup latches (scan_lockup_N_M) do not invert"
puts $file "# and add no shift cycle. scan_en high selects the scan inputs."
foreach line $description {
  puts $file [join $line " "]
}
close $file
puts "Scan: wrote $chain_file"
