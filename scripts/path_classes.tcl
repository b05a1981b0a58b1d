# Worst setup path of each path class

set results $::env(FLOW_DIR)
set stage $::env(PATHS_STAGE)
set mode $::env(PATHS_MODE)
set period [expr {$::env(CLOCK_PERIOD_PS) / 1000.0}]
puts "Paths: $stage in mode $mode at SS, core clock period [format %.3f $period] ns"

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $results/$stage.odb

# Placed timing takes ideal clocks and the flow's constraints; routed timing takes the mode's
# constraints on the built tree and the extracted wires
if {$stage eq "3_place"} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc constraints/idmap_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $results/$stage.spef
}

# Find the objects of each class
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
if {[llength $macros] != 11} {
  puts "Paths: FAIL expected 11 register files, found [llength $macros]"
  exit 1
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]

# Report the worst path of one class, or say that it has none in this mode
proc report_class {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts [format "Paths: %-34s no timed path" $name]
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "Paths: %-34s %+8.1f ps  %s -> %s" $name $slack $start $end]
}

# Report each class
switch $mode {
  func {
    report_class "allocation and list append" -to [get_cells u_allocator.*]
    report_class "drain pick among cores" -to [get_cells u_drain.*]
    report_class "register-file reads" -from $macro_outputs
    report_class "buses into the register files" -to $macro_inputs
    report_class "event counters" -to [get_cells u_control_regs.counter*]
    report_class "west inputs" -from [get_ports l2_* -filter "direction == input"]
    report_class "west outputs" -to [get_ports l2_* -filter "direction == output"]
    report_class "east inputs" -from [get_ports axi_* -filter "direction == input"]
    report_class "east outputs" -to [get_ports axi_* -filter "direction == output"]
    report_class "core to fabric crossings" -from [get_clocks clk] -to [get_clocks fab_clk]
    report_class "clock gate enables" -to $gate_enables
    report_class "any path" 
  }
  capture {
    report_class "core reset from the tester" -from [get_ports rst_n]
    report_class "clock gate enables" -to $gate_enables
    report_class "any path"
  }
  mbist {
    report_class "clock gate enables" -to $gate_enables
    report_class "any path"
  }
  shift {
    report_class "core to fabric in shift" -from [get_clocks clk] -to [get_clocks fab_clk]
    report_class "fabric to core in shift" -from [get_clocks fab_clk] -to [get_clocks clk]
    report_class "any path"
  }
}
