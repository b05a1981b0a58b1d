# Routing

set hold_corner 1
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set ::clock_tree_built 1
load_design $results/4_cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route globally, leaving a quarter of every layer's tracks to the detailed router
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/6_final_congestion.rpt

# Repair what the routes' own wires cost, then route the changed nets again. The margin covers
# what detailed routing adds over the global routes, about 10 ps at 1 GHz.
set setup_margin 15
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair setup again with scan_mode high and scan_en low, as in scan capture. Holding scan_mode
# changes which arcs of the reset's paths bind, and the flow's own constraints leave it free.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental

# Fill the rows before the detailed routes, so that no decap cell lands under a wire
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
check_placement -verbose

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/6_final_drc.rpt -verbose 0

# Report on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Keep the routed and filled layout as the final one
save_stage 6_final
