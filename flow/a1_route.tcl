# A1 routes of the touched nets

# Start from the DEF, since a session from the database is known to crash once nets turn special
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
read_def $results/7_a1_edit.def
set block [ord::get_db_block]

# Read the touched nets
set touched [dict create]
set channel [open $results/touched_nets.txt]
while {[gets $channel name] >= 0} {
  dict set touched $name 1
}
close $channel

# Hold every other net: its wires become special wiring, which the routers leave alone
set held 0
set shapes 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "A1 route: $held nets held as $shapes special shapes, [dict size $touched] nets to route"

# Route the touched nets on M2 to M7, as the routed layout does. Antennas are cured with metal
# alone, because a metal-only change can add no diode.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/a1_route_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -bridge_antennas -no_timing \
  -output_drc $results/a1_route_drc.rpt -verbose 0

# Free the held nets beside each marker that the route leaves, and route again, in up to three
# rounds with a wider window each time. Pins that sit close together in a spare module can be
# out of reach while a neighbour's wires are held. Clock nets stay held, so that no latency moves.
proc read_markers {file} {
  set boxes {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return $boxes
}
set dbu [$block getDbUnitsPerMicron]
set markers [llength [read_markers $results/a1_route_drc.rpt]]
for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
  set window [expr {1.0 * $round}]
  set windows {}
  foreach box [read_markers $results/a1_route_drc.rpt] {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {round(($x0 - $window) * $dbu)}] [expr {round(($y0 - $window) * $dbu)}] \
      [expr {round(($x1 + $window) * $dbu)}] [expr {round(($y1 + $window) * $dbu)}]]
  }
  set freed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [string match clknet* [$net getName]]} {
      continue
    }
    set near 0
    foreach special [$net getSWires] {
      foreach item [$special getWires] {
        set x0 [$item xMin]
        set y0 [$item yMin]
        set x1 [$item xMax]
        set y1 [$item yMax]
        foreach box $windows {
          if {$x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]} {
            set near 1
          }
        }
      }
    }
    if {$near} {
      lappend freed $net
    }
  }
  global_route -start_incremental
  foreach net $freed {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    dict set touched [$net getName] 1
  }
  global_route -end_incremental -congestion_report_file $results/a1_route_congestion.rpt
  puts "A1 route: round $round frees [llength $freed] held nets within $window um of $markers markers: [join [lmap net $freed {$net getName}] { }]"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -bridge_antennas -no_timing \
    -output_drc $results/a1_route_drc.rpt -verbose 0
  set markers [llength [read_markers $results/a1_route_drc.rpt]]
}
puts "A1 route: $markers markers left"
check_wiring

# Write the nets routed here, for the splice
set routed [lsort [lmap name [dict keys $touched] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
set file [open $results/routed_nets.txt w]
foreach name $routed {
  puts $file $name
}
close $file
puts "A1 nets routed: [llength $routed]"
set removed 0
set channel [open $results/touched_nets.txt]
while {[gets $channel name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    incr removed
  }
}
close $channel
puts "A1 nets touched in all: [expr {[llength $routed] + $removed}], of them $removed removed"

write_def $results/7_a1_routes.def
puts "A1 route: wrote $results/7_a1_routes.def"
