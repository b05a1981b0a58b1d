# Deliberate test bug: the AR output queue without its reset
# Its valid and count then start unknown and hold each other so, and axi_arvalid stays unknown
# through reset and after it, while the AW and W queues still reset.
source [file join [file dirname [info script]] edit.tcl]
plant rtl/axi_issue.sv {(u_ar_queue \(\n\s*\.clk\s+\(clk\),\n\s*\.rst_n\s+)\(rst_n\)} {\1(1'b1)}
