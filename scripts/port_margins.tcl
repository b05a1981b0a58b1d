# Hold margin at the ports, by group

set results $::env(FLOW_DIR)
set mode $::env(MARGINS_MODE)
puts "Margins: 6_final in mode $mode at FF, core clock period [format %.3f [expr {$::env(CLOCK_PERIOD_PS) / 1000.0}]] ns"

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $results/6_final.odb

# Time the built tree on the extracted wires
set ::clock_tree_built 1
read_sdc constraints/idmap_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Report the worst hold path through one side of a port group
proc report_side {name side ports} {
  if {[llength $ports] == 0} {
    puts [format "Margins: %-24s no port" $name]
    return
  }
  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack $side $ports]
  if {[llength $paths] == 0} {
    puts [format "Margins: %-24s no timed path" $name]
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set point [get_full_name [get_property $path [expr {$side eq "-from" ? "startpoint" : "endpoint"}]]]
  puts [format "Margins: %-24s %+7.1f ps  %s" $name $slack $point]
}

# Report inputs and outputs of each group
if {$mode eq "shift"} {
  set groups {scan_*}
} else {
  set groups {l2_* axi_* ahb_* tap_*}
}
foreach group $groups {
  report_side "$group inputs" -from [get_ports $group -filter "direction == input"]
  report_side "$group outputs" -to [get_ports $group -filter "direction == output"]
}
