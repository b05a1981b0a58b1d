# Deliberate test bug: the core-register read time-out never fires
# A core-register read with clk stopped then holds its wait states, as in revision A0, until the
# bench's watchdog ends the run.
source [file join [file dirname [info script]] edit.tcl]
plant rtl/control_regs.sv {^  assign read_timeout = .*;$} {  assign read_timeout = 1'b0;}
