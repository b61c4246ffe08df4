# The keep-out is cut from the rows first, then the flops are swapped for scan flops.
source [file join [file dirname [info script]] keepout.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
