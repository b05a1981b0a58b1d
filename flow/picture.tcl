# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros, leaving the supply straps out. With PICTURE_ROUTES set, show the
# signal wires on M2 to M7 as well, still without the M8 and M9 mesh.
if {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)} {
  set hidden {M1 M8 M9 V7 V8}
} else {
  set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages {Misc/Scale bar}} {
  lappend options -display_option [list $control false]
}
# Write the boxes of the cells to mark, such as the spares, for the palette step to draw
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set channel [open $::env(PICTURE).marks w]
  puts $channel "die $area"
  set marked 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(PICTURE_MARK) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        puts $channel [format "box %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr marked
        break
      }
    }
  }
  close $channel
  puts "Picture: $marked cells marked"
}

save_image -area $area -width 900 {*}$options $::env(PICTURE)
puts "Picture: $::env(PICTURE)"
