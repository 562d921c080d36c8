# BARRED CELLS
# The stock flow does not bar DONT_USE_CELLS in this stage.
set_dont_use $::env(DONT_USE_CELLS)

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

# REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired on the routed design at both corners. The
# command extracts, repairs, routes the changed nets again and takes back a
# round that loses.
# ROUTED_REPAIR_OPTIONS adds options of the command where a stage sets it.
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
set options [expr {[info exists ::env(ROUTED_REPAIR_OPTIONS)] ? $::env(ROUTED_REPAIR_OPTIONS) : {}}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$options
