# SCAN STITCH AND PORT BUFFERS
# Both run on the first global placement, ahead of repair.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
