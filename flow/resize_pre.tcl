# SCAN STITCH, PORT BUFFERS AND SPARE CELLS
# All three run on the first global placement, ahead of repair.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] spares.tcl]
