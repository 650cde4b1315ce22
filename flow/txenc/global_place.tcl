# txenc after global placement: port registers to their pins, then the
# top's own scan chains, which are stitched by location,
# and last the spare cells on their grid.
source [file join [file dirname [info script]] .. common port_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
