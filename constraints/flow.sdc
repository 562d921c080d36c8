# FUNCTIONAL CONSTRAINTS WITH SCAN_EN FREE
# The flow repairs against one SDC. Under case analysis the scan paths (QN to SI,
# and the lockup latches between the clocks) would be untimed, and their hold would
# first be seen at sign-off. With scan_en free they are timed beside the functional
# paths. Every clock, port budget and derate is the functional mode's own, and
# sign-off still holds scan_en in each mode.
set ::scan_en_free 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
