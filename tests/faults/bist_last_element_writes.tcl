# Deliberate test bug: the BIST engine writes in March C-'s last element, which only reads
# The register-file monitors must see writes that the algorithm does not have.
source [file join [file dirname [info script]] edit.tcl]
plant rtl/mbist.sv {step_write <= element_write;} {step_write <= 1'b1;}
