# Deliberate test bug: the reorder buffer's clock gates ignore scan mode
# In scan mode the register-file monitors must see port clocks that stop between accesses.
source [file join [file dirname [info script]] edit.tcl]
plant rtl/sram_128x64.sv {\.test_enable \(scan_mode\),} {.test_enable (1'b0),}
