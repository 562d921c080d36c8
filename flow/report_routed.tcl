source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AT ONE CORNER
source [file join [file dirname [info script]] read_routed.tcl]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "\nrouted timing: corner %s mode %s setup %.2f hold %.2f" \
  $::env(CORNER) [file rootname [file tail $::env(REPORT_SDC)]] $setup $hold]

puts "\n=== worst setup paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout}
puts "\n=== worst hold paths"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -fields {slew cap fanout}

# ENDPOINTS
# The worst path to every endpoint, setup or (REPORT_DELAY min) hold, for
# scripts/slack_groups.py
if {[info exists ::env(REPORT_ENDPOINTS)]} {
  set delay [expr {[info exists ::env(REPORT_DELAY)] ? $::env(REPORT_DELAY) : "max"}]
  sta::redirect_file_begin $::env(REPORT_ENDPOINTS)
  report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format summary
  sta::redirect_file_end
}
