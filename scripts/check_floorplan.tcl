# Floorplan and scan check

# Targets
set aspect_target 1.3
set aspect_tolerance 0.02
set utilization_target 54.0
set utilization_tolerance 1.0
# The clock tree and hold repair still add several points after placement, and a final
# utilization far above 70% is hard to route, so the placed design stays under this.
set placed_utilization_limit 64.0
set halo_least 2.0
set channel_least 14.0
set tap_reach 30.0
set chain_count 16
set chain_spread 2
set scan_enable_fanout_limit 64
set signal_top_layer M7

set passed 0
set failed 0
proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Read the kit, the placed design and its clocks
puts "Reading $::env(CHECK_DEF)"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_def $::env(CHECK_DEF)
read_sdc $::env(FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Check the outline
set aspect [expr {$die_width / $die_height}]
judge outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "die %.3f x %.3f um, aspect %.3f (target %.1f)" $die_width $die_height $aspect $aspect_target]

# Sum an area from the components of a DEF, counting every cell, tap and macro
proc def_area {file} {
  set area 0.0
  set channel [open $file]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$::db findMaster $master_name]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $channel
  return $area
}
set floorplan_utilization [expr {100.0 * [def_area $::env(CHECK_FLOORPLAN_DEF)] / $core_area}]
judge utilization [expr {abs($floorplan_utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% of the core at the floorplan (target %.0f%%)" $floorplan_utilization $utilization_target]
set placed_utilization [expr {100.0 * [def_area $::env(CHECK_DEF)] / $core_area}]
judge placed-utilization [expr {$placed_utilization <= $placed_utilization_limit}] \
  [format "%.2f%% of the core after placement (limit %.0f%%)" $placed_utilization $placed_utilization_limit]

# Sort the instances into macros, taps and cells
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

# Tell whether two boxes share area, each as {xMin yMin xMax yMax}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Check the macros: masters, orientation, grid, core and overlaps
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is [$inst getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend problems "$name is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
judge macro-orientation [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lsort -unique $problems] "; "] : "[llength $macros] macros R0 or MY, on the grid, fixed, apart"}]

# Find the macro groups by master and name
proc named {pattern master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}
set rob [named {u_rob_[0-7]\.} fakeregfile_128x64]
set slot_store [named {u_slot_store\.} fakeregfile_128x64]
set staging [named {u_wstage_[01]\.} fakeregfile_64x64]
judge macro-count [expr {[llength $rob] == 8 && [llength $slot_store] == 1 && [llength $staging] == 2 && [llength $macros] == 11}] \
  "[llength $rob] reorder-buffer, [llength $slot_store] slot-store, [llength $staging] staging of [llength $macros] macros"

# Check a row of macros: facing pairs share a channel, other gaps are wide or kept empty by the halos
proc check_row {name row pairs edge} {
  set problems {}
  set previous_right [$::core xMin]
  foreach inst $row {
    set box [$inst getBBox]
    if {$edge eq "north" && [$::core yMax] - [$box yMax] > $::row_height * 8} {
      lappend problems "[$inst getName] is not at the north edge"
    }
    if {$edge eq "south" && [$box yMin] != [$::core yMin]} {
      lappend problems "[$inst getName] is not at the south edge"
    }
    set gap [um [expr {[$box xMin] - $previous_right}]]
    if {$gap > 2 * $::halo_least && $gap < $::channel_least} {
      lappend problems [format "%.2f um channel west of %s" $gap [$inst getName]]
    }
    set previous_right [$box xMax]
  }
  foreach {west east} $pairs {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend problems "[$west getName] and [$east getName] do not face each other"
    }
  }
  return $problems
}
set problems [concat \
  [check_row north $rob $rob north] \
  [check_row south [concat $slot_store $staging] $staging south]]
set east_gap [um [expr {[$core xMax] - [[[lindex $staging end] getBBox] xMax]}]]
set north_gap [um [expr {[$core xMax] - [[[lindex $rob end] getBBox] xMax]}]]
foreach gap [list $east_gap $north_gap] {
  if {$gap > 2 * $halo_least && $gap < $channel_least} {
    lappend problems [format "%.2f um channel at the east edge" $gap]
  }
}
if {[[lindex $slot_store 0] getOrient] ne "MY" || [[[lindex $slot_store 0] getBBox] xMin] != [$core xMin]} {
  lappend problems "the slot store does not stand at the west end facing east"
}
judge macro-rows [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "reorder buffer in four facing pairs on the north edge, slot store west and staging pair east on the south edge, channels 0 or at least $channel_least um"}]

# Check the keep-outs: no row and no cell within the halo of a macro
set halo [expr {int($halo_least * $dbu)}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[overlap $keepout [corners [$row getBBox]]]} {
      lappend problems "row [$row getName] within the halo of [$inst getName]"
    }
  }
  foreach cell [concat $cells $taps] {
    if {[overlap $keepout [corners [$cell getBBox]]]} {
      lappend problems "[$cell getName] within the halo of [$inst getName]"
    }
  }
}
judge keep-outs [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems], such as [lindex $problems 0]" : "no row or cell within $halo_least um of a macro"}]

# Check the taps: every cell within reach of a tap along both of its wells
set tap_rows [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
dict for {y xs} $tap_rows {
  dict set tap_rows $y [lsort -integer $xs]
}
proc nearest_tap {y x} {
  if {![dict exists $::tap_rows $y]} {
    return 1e12
  }
  set xs [dict get $::tap_rows $y]
  set low 0
  set high [expr {[llength $xs] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $xs $middle] < $x} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set best [expr {abs([lindex $xs $low] - $x)}]
  if {$low > 0} {
    set best [expr {min($best, abs([lindex $xs [expr {$low - 1}]] - $x))}]
  }
  return $best
}
set reach [expr {$tap_reach * $dbu}]
set far 0
set example ""
foreach cell $cells {
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set own [nearest_tap $y $x]
  set below [expr {min($own, [nearest_tap [expr {$y - $row_height}] $x])}]
  set above [expr {min($own, [nearest_tap [expr {$y + $row_height}] $x])}]
  if {$below > $reach || $above > $reach} {
    incr far
    set example [$cell getName]
  }
}
judge taps [expr {$far == 0}] \
  [expr {$far ? "$far cells beyond $tap_reach um of a tap, such as $example" : "[llength $cells] cells within $tap_reach um of a tap along both wells, [llength $taps] taps"}]

# Check the pins: sides, layers and order
proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc side_of {x y} {
  if {$x <= [$::die xMin] + $::dbu} { return west }
  if {$x >= [$::die xMax] - $::dbu} { return east }
  if {$y <= [$::die yMin] + $::dbu} { return south }
  if {$y >= [$::die yMax] - $::dbu} { return north }
  return inside
}
set groups {
  west M4 l2_req_ 0 west M4 l2_ret_ 1 west M4 l2_wack_ 2
  east M4 axi_aw 0 east M4 axi_w 1 east M4 axi_b 2 east M4 axi_ar 3 east M4 axi_r 4
  south M5 ahb_ 0 south M5 tap_ 0 south M5 scan_ 0 south M5 clk 0 south M5 fab_clk 0
  south M5 rst_n 0 south M5 fab_rst_n 0
}
set problems {}
set spans [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq {}} {
    lappend problems "$name has no pin"
    continue
  }
  lassign $place layer x y
  set matched 0
  foreach {side side_layer prefix rank} $groups {
    if {[string match $prefix* $name] && ($prefix ni {clk rst_n} || $name eq $prefix)} {
      set matched 1
      if {[side_of $x $y] ne $side || $layer ne $side_layer} {
        lappend problems "$name on [side_of $x $y] $layer, not $side $side_layer"
      }
      if {$side ne "south"} {
        dict lappend spans "$side $rank" $y
      }
      break
    }
  }
  if {!$matched} {
    lappend problems "$name belongs to no pin group"
  }
}
foreach side {west east} {
  set previous_top -1
  for {set rank 0} {[dict exists $spans "$side $rank"]} {incr rank} {
    set ys [dict get $spans "$side $rank"]
    if {[tcl::mathfunc::min {*}$ys] < $previous_top} {
      lappend problems "$side pin group $rank overlaps the group south of it"
    }
    set previous_top [tcl::mathfunc::max {*}$ys]
  }
}
set clock_x [lindex [pin_place [$block findBTerm clk]] 1]
if {abs([um $clock_x] - $die_width / 2) > 0.05 * $die_width} {
  lappend problems [format "clk at %.1f um, away from the middle of the south edge" [um $clock_x]]
}
judge pin-sides [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems], such as [join [lrange $problems 0 2] {; }]" : "west and east on M4 in order, control, test, clocks and resets on M5 along the south edge, clk in the middle"}]

# Check the routing layers: the flow's setting, the pins and the supply mesh
set problems {}
set settings [exec cat {*}[glob flow/*.tcl]]
if {![regexp {set_routing_layers\s+-signal\s+M\d+-(M\d+)} $settings -> top] || $top ne $signal_top_layer} {
  lappend problems "the flow does not route signals up to $signal_top_layer alone"
}
set top_level [[[$db getTech] findLayer $signal_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers [dict create]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend problems "$supply has no straps on $layer"
    }
  }
}
judge routing-layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals up to $signal_top_layer, supplies on M1, M2, M5, M6 and the M8 and M9 mesh"}]

# Check that every supply pin is joined to its net
set loose 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr loose
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supplies [expr {$loose == 0}] \
  [expr {$loose ? "$loose supply pins off VDD and VSS, such as $example" : "every supply pin on VDD or VSS"}]

# Read the chains
set chains {}
set channel [open $::env(CHECK_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] ne "#" && [string trim $line] ne ""} {
    lappend chains [split [string trim $line] " "]
  }
}
close $channel

# Find the design's cells by name and pin
proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc net_of {inst term} {
  set iterm [$inst findITerm $term]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Tell whether a flop's clock pin is tied, as on an unused spare
proc clock_tied {inst} {
  set net [net_of $inst CLK]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Follow a net back through the buffers, hold buffers and inverter pairs that repair may add,
# clock inverters among them
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [net_of [$driver getInst] A]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set net [net_of [$driver getInst] A]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return [list $net $inverted]
}
proc fed_by {net source} {
  return [expr {[source_of $net] eq [list $source 0]}]
}

# Follow a clock net back to its port through the tree's buffers, which the fabric tree's delay
# chain makes deep, and through clock gates from GCLK to CLK. Give the port, or none where the
# path meets any other cell, and the gates passed from the pin outwards.
proc clock_trace {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [net_of $cell A]
    } elseif {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      lappend gates [$cell getName]
      set net [net_of $cell CLK]
    } else {
      break
    }
  }
  return [list none $gates]
}

# Check the chains: count, balance, links, lockups and ends
set problems {}
set lengths {}
set chained [dict create]
set lockup_count 0
set crossings 0
set scan_gates [dict create]
set gated_flops 0
if {[llength $chains] != $chain_count} {
  lappend problems "[llength $chains] chains, not $chain_count"
}
foreach chain $chains {
  set index [lindex $chain 0]
  set scan_in [$block findBTerm [lindex $chain 1]]
  set scan_out [$block findBTerm [lindex $chain 2]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [lindex $chain 1] ne "scan_in\[$index\]" || [lindex $chain 2] ne "scan_out\[$index\]"} {
    lappend problems "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    continue
  }
  set previous_net [lindex [source_of [$scan_in getNet]] 0]
  set previous_clock {}
  set previous_branch {}
  set previous_name {}
  set after_lockup 0
  set length 0
  foreach name [lrange $chain 3 end] {
    set inst [inst_named $name]
    if {$inst eq "NULL"} {
      lappend problems "chain $index names $name, which the design lacks"
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master]} {
      incr lockup_count
      if {![fed_by [net_of $inst D] $previous_net]} {
        lappend problems "lockup $name is not fed by the cell before it"
      }
      set lockup_clock [lindex [clock_trace [net_of $inst CLK]] 0]
      if {$previous_clock eq {} || $lockup_clock ne $previous_clock} {
        lappend problems "lockup $name is clocked by $lockup_clock, not by the clock of the flop before it"
      }
      set previous_net [net_of $inst Q]
      set after_lockup 1
      continue
    }
    if {![string match SDFH* $master]} {
      lappend problems "$name in chain $index is a $master"
      break
    }
    incr length
    dict incr chained [string map {\\ {}} $name]
    lassign [clock_trace [net_of $inst CLK]] clock gates
    if {$clock ni {clk fab_clk}} {
      lappend problems "$name in chain $index is clocked by $clock"
    }
    if {[llength $gates] > 0} {
      incr gated_flops
    }
    foreach gate $gates {
      dict set scan_gates $gate 1
    }
    if {![fed_by [net_of $inst SI] $previous_net]} {
      lappend problems "$name in chain $index is not fed by the cell before it"
    }
    if {$previous_clock ne {} && !$after_lockup && $previous_clock ne $clock} {
      lappend problems "chain $index passes from $previous_clock to $clock at $name without a lockup"
    }
    if {$after_lockup && $previous_clock eq $clock} {
      lappend problems "chain $index has a lockup at $name without a change of clock"
    }
    set branch [lindex $gates 0]
    if {$previous_clock eq $clock && $previous_branch ne $branch} {
      incr crossings
    }
    set previous_net [net_of $inst QN]
    set previous_clock $clock
    set previous_branch $branch
    set previous_name $name
    set after_lockup 0
  }
  if {[string match *stage1* $previous_name]} {
    lappend problems "chain $index ends on the synchronizer stage $previous_name"
  }
  if {![fed_by [$scan_out getNet] $previous_net]} {
    lappend problems "scan_out\[$index\] is not driven by the end of chain $index"
  }
  lappend lengths $length
}
set scan_flops 0
set spare_flops 0
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]] && [clock_tied $cell]} {
    incr spare_flops
  } elseif {[string match SDFH* [[$cell getMaster] getName]]} {
    incr scan_flops
    set plain [string map {\\ {}} [$cell getName]]
    set count [expr {[dict exists $chained $plain] ? [dict get $chained $plain] : 0}]
    if {$count != 1} {
      lappend problems "[$cell getName] is in $count chains"
    }
  }
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_spread} {
  lappend problems "chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
judge chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems], such as [join [lrange $problems 0 2] {; }]" : "[llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, all $scan_flops scan flops, $lockup_count lockup latches, $spare_flops spare flops with a tied clock left out, $gated_flops flops behind [dict size $scan_gates] clock gates, $crossings links across gate branches"}]

# Check that every gate ahead of scan flops takes its test enable from scan_en, so that shift
# clocks every flop whatever the gate's enable. A gate of the register files alone may take
# scan_mode instead, and a spare gate, with a tied clock or no load, is left out.
set problems {}
set test_enables [list [list [[$block findBTerm scan_en] getNet] 0]]
set other_enables [concat $test_enables [list [list [[$block findBTerm scan_mode] getNet] 0]]]
set counted [dict create scan 0 other 0 spare 0]
foreach cell $cells {
  if {![string match ICG* [[$cell getMaster] getName]]} {
    continue
  }
  if {[clock_tied $cell] || [net_of $cell GCLK] eq "NULL"} {
    dict incr counted spare
    continue
  }
  set source [source_of [net_of $cell SE]]
  set source_name [expr {[lindex $source 0] eq "NULL" ? "nowhere" : [[lindex $source 0] getName]}]
  if {[dict exists $scan_gates [$cell getName]]} {
    dict incr counted scan
    if {$source ni $test_enables} {
      lappend problems "[$cell getName] clocks scan flops and takes its test enable from $source_name"
    }
  } else {
    dict incr counted other
    if {$source ni $other_enables} {
      lappend problems "[$cell getName] takes its test enable from $source_name"
    }
  }
}
judge clock-gates [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems], such as [join [lrange $problems 0 2] {; }]" : "[dict get $counted scan] gates ahead of scan flops held open by scan_en, [dict get $counted other] other gates by scan_en or scan_mode, [dict get $counted spare] spare gates with a tied clock or no load"}]

# Check that scan_en reaches every scan flop through a tree of buffers or inverter pairs
set problems {}
set port_net [[$block findBTerm scan_en] getNet]
set largest 0
set checked [dict create]
foreach cell $cells {
  if {![string match SDFH* [[$cell getMaster] getName]] || [clock_tied $cell]} {
    continue
  }
  set net [net_of $cell SE]
  if {$net eq "NULL" || $net eq $port_net} {
    lappend problems "[$cell getName] takes scan_en [expr {$net eq "NULL" ? {nowhere} : {from the port}}]"
    continue
  }
  if {[dict exists $checked $net]} {
    continue
  }
  dict set checked $net 1
  set largest [expr {max($largest, [llength [$net getITerms]] - 1)}]
  if {[source_of $net] ne [list $port_net 0]} {
    lappend problems "[$net getName] is not buffered from scan_en"
  }
}
if {$largest > $scan_enable_fanout_limit} {
  lappend problems "a scan enable net has $largest loads"
}
judge scan-enable [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems], such as [lindex $problems 0]" : "buffer tree to every scan flop, at most $largest loads a net"}]

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
