# SCAN_IN PIN BUFFERS
# Where SCAN_IN_BUFFER is set, each scan_in pin gets a buffer of that cell
# beside it, and the buffer and the port's net are dont_touch, so that the
# repairs hang their hold buffers behind it. A timing model lumps the wire
# from a pin to its first cell into the pin's capacitance, and after the
# repairs each scan_in pin drove a hold buffer 37 to 90 um away, which put
# the models' scan port setup 1.85 ps (SS) and 2.19 ps (FF) off the block.
# The buffers go in after the tree, so that the placement and tree stay
# those that the other settings give.
if {[info exists ::env(SCAN_IN_BUFFER)]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set added 0
  for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [get_nets -of_objects [get_ports [$port getName]]]
    set buffer [insert_buffer -buffer_cell $::env(SCAN_IN_BUFFER) -net $net \
      -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain]
    set inst [$block findInst [get_full_name $buffer]]
    set master [$inst getMaster]
    set pin [$port getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set_dont_touch $buffer
    set_dont_touch $net
    incr added
  }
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
