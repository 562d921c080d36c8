source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

# PARASITICS
# Ideal clocks at placement, the tree's arrivals on global routes
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
}

# PORT BUDGETS
# With the tree built, the constraints are read again in this session, so
# that the port budgets count from the registers' mean clock arrival, as
# sign-off counts them (at SS where the session has the slow corner alone).
# The stage's own SDC holds budgets that the flow wrote with both corners
# loaded.
if {$::env(REPORT_PARASITICS) ne "placement"} {
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC_FILE)
}

# WORST PATH TO EVERY ENDPOINT
# One line an endpoint, with its startpoint, for scripts/slack_groups.py to
# sort into groups. REPORT_DELAY min gives hold in place of setup.
set delay [expr {[info exists ::env(REPORT_DELAY)] ? $::env(REPORT_DELAY) : "max"}]
sta::redirect_file_begin $::env(REPORT_ENDPOINTS)
report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format summary
sta::redirect_file_end
puts "groups: endpoints written to $::env(REPORT_ENDPOINTS)"
