# Deliberate test bug: a BIST start runs with slots in use
# Both busy decisions, at the start and at the end of the hold, ignore the slots in use, so the
# march overwrites the reorder buffer under reads that are still outstanding.
source [file join [file dirname [info script]] edit.tcl]
plant rtl/mbist.sv {&& !slots_free\)} {\&\& 1'b0)}
