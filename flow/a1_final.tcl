# Extraction and timing of A1, and of A0 for comparison

set hold_corner 1
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set ::clock_tree_built 1
set layout $::env(A1_LAYOUT)

# Read the layout from its DEF and extract it, A0's too, so that both are timed alike
set def [expr {$layout eq "a0" ? "$::env(A1_START)/6_final.def" : "$results/7_a1.def"}]
read_def $def
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $results/[expr {$layout eq "a0" ? "a0_extracted.spef" : "7_a1.spef"}]
write_spef $spef
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set label [string toupper $layout]

# Print the worst setup and hold slack of each corner
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts [format "%s slack %s: setup %+.1f ps, hold %+.1f ps" $label $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts [format "%s limits: %d setup and %d hold endpoints under 0 ps, %d slew, %d capacitance and %d fanout misses" \
  $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_checks -path_delay min_max -format end -group_path_count 5 -digits 1 > $results/${layout}_paths.txt

# Print each clock's latency at its flops, and keep every flop's for the comparison
set file [open $results/${layout}_latencies.txt w]
foreach clock {clk fab_clk tap_tck} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      puts $file [format "%s %s %s %.2f" $clock [get_full_name $pin] $corner $time]
    }
    set values [dict values $pins]
    puts [format "%s latency %s %s: mean %.1f ps, %.1f to %.1f ps over %d flops" $label $clock $corner \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}
close $file

# Keep A1's database and netlist
if {$layout eq "a1"} {
  write_db $results/7_a1.odb
  write_verilog $results/7_a1.v
  puts "Saved stage 7_a1"
}
