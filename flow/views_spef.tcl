set stream [open $::env(VIEWS_LIBS)]
set libraries [split [string trim [read $stream]] \n]
close $stream
foreach lib $libraries {
  read_liberty $lib
}

# EXTRACTION
# Sign-off's engine and rules on the final DEF, set up as for the routed
# reports
source [file join [file dirname [file normalize [info script]]] extract.tcl]
