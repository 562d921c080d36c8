source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# TIMING ECO
# The routed repair once more on the routed database, with a setup margin
# that the repair inside detailed routing does not take, for the last few
# paths under the specification's margin. ECO_HOLD_MARGIN, where set, is its
# hold aim.
set ::env(ROUTED_SETUP_MARGIN) $::env(ECO_SETUP_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set ::env(ROUTED_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
}
source $::env(ROUTED_REPAIR_TCL)

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "route ECO: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
