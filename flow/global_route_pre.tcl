# SCAN_IN PIN BUFFERS
# Where SCAN_IN_BUFFER is set, each scan_in pin gets a buffer of that cell
# beside it (flow/scan_in_buffers.tcl). The buffers go in after the tree, so
# that the placement and tree stay those that the other settings give.
if {[info exists ::env(SCAN_IN_BUFFER)]} {
  source [file join [file dirname [info script]] scan_in_buffers.tcl]
  set added [scan_in_buffers $::env(SCAN_IN_BUFFER)]
  detailed_placement
  puts "Scan_in pin buffers: $added"
}

# PORT BUDGETS
# The constraints are read again before global routing, so that the repair
# there counts the port budgets from the registers' mean clock arrival as
# the tree stands after its repair. The reference registers chosen when the
# tree was built had drifted 30 to 40 ps from the mean by then, which made
# input paths look that much worse and output paths better than at sign-off.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# HOLD BUFFERS THAT SETUP PAYS FOR
# The repair after the tree padded port inputs with up to four hold buffers
# (about 150 ps at SS) where sign-off later read 35 to 45 ps of hold slack at
# FF. A hold buffer on a path short of HOLD_TRIM_SETUP ps of setup at SS is
# taken out while its path keeps the hold margin at FF without it, the
# buffer's own delay and HOLD_TRIM_GUARD ps taken off (flow/hold_trim.tcl).
source [file join [file dirname [info script]] hold_trim.tcl]
lassign [hold_buffer_trim $::env(HOLD_TRIM_SETUP) [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_TRIM_GUARD)}]] \
  candidates removed
puts "Hold buffers on setup-critical paths: $candidates, removed $removed"
estimate_parasitics -placement
