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
save_image -width 900 {*}$options $::env(PICTURE)
puts "Picture: $::env(PICTURE)"
