# Port slacks of the block or of its timing model

set libraries $::env(ARCS_LIBS)
set netlist $::env(ARCS_NETLIST)
set top $::env(ARCS_TOP)
set table $::env(ARCS_TABLE)

# Read the design and the port constraints
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $top
read_sdc $::env(ARCS_SDC)
if {$::env(ARCS_SPEF) ne ""} {
  read_spef $::env(ARCS_SPEF)
}
puts "model_arcs: timing $top"

# Leave out the clock ports, whose arcs are the tree itself
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Write the worst setup and hold slack through each port
set channel [open $table w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]

  # An input that nothing reads has no path
  if {$direction eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    set slacks {INF INF}
  }
  puts $channel "$name $direction $slacks"
  incr count
}
close $channel
puts "model_arcs: wrote $count ports to $table"
