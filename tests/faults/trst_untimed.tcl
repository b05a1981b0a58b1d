# Deliberate test bug: TRST bounded as an asynchronous input again
# A maximum delay and a hold false path take the place of the input delay on TCK, so the TAP
# flops keep no recovery or removal check against TCK in any mode.
source [file join [file dirname [info script]] edit.tcl]
foreach path {constraints/idmap_ports.sdc constraints/idmap_shift.sdc} {
  plant $path {^set_input_delay .* -max \S+ \[get_ports tap_trst_n\]$} \
    {set_max_delay 10000 -ignore_clock_latency -from [get_ports tap_trst_n]}
  plant $path {^set_input_delay .* -min \S+ \[get_ports tap_trst_n\]$} \
    {set_false_path -hold -from [get_ports tap_trst_n]}
}
