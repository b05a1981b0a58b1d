# Repair and detailed placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
load_design $results/2_global.odb
set block [ord::get_db_block]

# Start each gate's branch among its registers
source $flow_dir/gate_place.tcl

# Put a buffer between every port and its logic
buffer_ports -inputs -outputs

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Add the spare cells, after the chains are stitched and ahead of legalization
source $flow_dir/spares.tcl

# Legalize and tidy
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $results/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.txt
report_design_area

# Count the threshold flavours
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
dict for {flavour count} $flavours {
  puts [format "Flavours: %-2s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

save_stage 3_place
