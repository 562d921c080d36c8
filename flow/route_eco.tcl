source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# TIMING ECO
# The routed repair once more on the routed database, with a setup margin
# that the repair inside detailed routing does not take, for the last few
# paths under the specification's margin. ECO_HOLD_MARGIN, where set, is its
# hold aim, and ECO_HOLD_TRIM_SETUP first takes out the hold buffers that
# setup pays for (tools/routed_repair.tcl).
set ::env(ROUTED_SETUP_MARGIN) $::env(ECO_SETUP_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set ::env(ROUTED_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
}
if {[info exists ::env(ECO_PORT_CLOCK_AIM)]} {
  source [file join [file dirname [info script]] port_clocks.tcl]
  set ::env(ROUTED_PORT_CLOCK_AIM) $::env(ECO_PORT_CLOCK_AIM)
  set ::env(ROUTED_PORT_CLOCK_REACH) $::env(ECO_PORT_CLOCK_REACH)
  if {[info exists ::env(ECO_PORT_CLOCK_CROSSINGS)]} {
    set ::env(PORT_CLOCK_CROSSINGS) $::env(ECO_PORT_CLOCK_CROSSINGS)
  }
  if {[info exists ::env(ECO_PORT_CLOCK_DELAY_CELL)]} {
    set ::env(PORT_CLOCK_DELAY_CELL) $::env(ECO_PORT_CLOCK_DELAY_CELL)
  }
}
if {[info exists ::env(ECO_HOLD_TRIM_SETUP)]} {
  source [file join [file dirname [info script]] hold_trim.tcl]
  set ::env(ROUTED_HOLD_TRIM_SETUP) $::env(ECO_HOLD_TRIM_SETUP)
}

# SCAN_IN PIN BUFFERS ON ROUTED WIRES
# Where ECO_SCAN_IN_BUFFER is set, each scan_in pin gets a buffer of that
# cell beside it (flow/scan_in_buffers.tcl) before the routed repair, in an
# edit session of its own (tools/routed_repair.tcl) that places only the new
# buffers and routes only the port nets again, so the rest of the routed
# layout stays as the tree and the router left it. On the 4:1 outline the
# same buffers put in before global routing, with a detailed placement of
# the whole design, moved the layout enough that a clk_core to clk_cfg path
# missed setup at SS by 9.19 ps.
if {[info exists ::env(ECO_SCAN_IN_BUFFER)]} {
  source [file join [file dirname [info script]] scan_in_buffers.tcl]
  set ::env(ROUTED_SCAN_IN_BUFFER) $::env(ECO_SCAN_IN_BUFFER)
}
source $::env(ROUTED_REPAIR_TCL)

# SLVT RECOVERY
# Where SLVT_RECOVER_SLACK is set, SLVT cells with that much setup in hand go
# back to LVT on the repaired wires (flow/slvt_recover.tcl).
# The parasitics and constraints are read as the routed repair reads them
# (read_routed_parasitics, defined by ROUTED_REPAIR_TCL).
if {[info exists ::env(SLVT_RECOVER_SLACK)]} {
  read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_eco.spef
  source [file join [file dirname [info script]] slvt_recover.tcl]
  report_worst_slack -max
  report_worst_slack -min
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "route ECO: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
