# Deliberate test bug: the lists' per-ID tail registers take a name that the RTL equivalence's
# name map doesn't know, so neither A1's tail words nor B0's entries find a partner
source [file join [file dirname [info script]] edit.tcl]

plant rtl/id_lists.sv {\mentry_tail\M} {entry_last}
