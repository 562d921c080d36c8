# BARRED CELLS
# The stock flow does not bar DONT_USE_CELLS in this stage.
set_dont_use $::env(DONT_USE_CELLS)

# SCAN_IN PIN BUFFERS
# Where ROUTED_SCAN_IN_BUFFER is set (the routed ECO stage of the 4:1
# outline), each scan_in pin gets a buffer of that cell beside it
# (scan_in_buffers, flow/scan_in_buffers.tcl) before the extraction, and
# follow_edits places only the new buffers and routes only the port nets.
if {[info exists ::env(ROUTED_SCAN_IN_BUFFER)]} {
  follow_edits
  puts "Scan_in pin buffers: [scan_in_buffers $::env(ROUTED_SCAN_IN_BUFFER)]"
  puts "Scan_in pin buffer routes: [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
  global_route -end_incremental
}

# PARASITICS AND CONSTRAINTS
# Each corner reads the extracted parasitics, and the constraints are read
# again on them, so that the port budgets count from the routed layout's mean
# clock arrival, as sign-off counts them. With the references chosen at the
# clock tree, port hold at FF read 6 to 9 ps better here than at sign-off.
# The routed ECO stage calls the same procedure after its own repairs.
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC_FILE)
}
read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_repair.spef

# PORT REGISTER CLOCKS
# Where ROUTED_PORT_CLOCK_AIM is set (the routed ECO stage), port registers
# that stand further than that from the mean clock arrival move to a nearby
# clock net (port_clock_moves, flow/port_clocks.tcl), and the changed clock
# nets are routed before the trim and the repair.
if {[info exists ::env(ROUTED_PORT_CLOCK_AIM)]} {
  follow_edits
  port_clock_moves $::env(ROUTED_PORT_CLOCK_AIM) $::env(ROUTED_PORT_CLOCK_REACH)
  puts "Port register clocks: [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
  global_route -end_incremental
  read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_ports.spef
}

# HOLD BUFFERS THAT SETUP PAYS FOR
# Where ROUTED_HOLD_TRIM_SETUP is set (the routed ECO stage), a hold buffer on
# a path short of that much setup at SS is taken out while the worst hold
# through it keeps ROUTED_HOLD_MARGIN and HOLD_TRIM_GUARD at FF without its
# delay (hold_buffer_trim, flow/hold_trim.tcl), and the changed nets are
# routed again before the repair. On the routed layouts the worst port
# intake paths kept 30 to 50 ps of hold at FF behind two or three such
# buffers, which the trim on global routes had read as needed.
if {[info exists ::env(ROUTED_HOLD_TRIM_SETUP)]} {
  follow_edits
  lassign [hold_buffer_trim $::env(ROUTED_HOLD_TRIM_SETUP) \
    [expr {$::env(ROUTED_HOLD_MARGIN) + $::env(HOLD_TRIM_GUARD)}]] candidates removed
  puts "Routed hold buffers on setup-critical paths: $candidates, removed $removed"
  puts "Routed hold trim: [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
  global_route -end_incremental
  read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_trim.spef
}

# REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired on the routed design at both corners. The
# command extracts, repairs, routes the changed nets again and takes back a
# round that loses.
# ROUTED_REPAIR_OPTIONS adds options of the command where a stage sets it.
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
set options [expr {[info exists ::env(ROUTED_REPAIR_OPTIONS)] ? $::env(ROUTED_REPAIR_OPTIONS) : {}}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$options
