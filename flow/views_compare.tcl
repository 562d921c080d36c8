set stream [open $::env(COMPARE_LIBS)]
set libraries [split [string trim [read $stream]] \n]
close $stream
foreach lib $libraries {
  read_liberty $lib
}
if {$::env(COMPARE_MODEL) ne ""} {
  read_liberty $::env(COMPARE_MODEL)
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_TOP)
if {$::env(COMPARE_SPEF) ne ""} {
  read_spef $::env(COMPARE_SPEF)
}

# PORT CONDITIONS
foreach sdc $::env(COMPARE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# WORST PATH OF EACH PORT GROUP AND CHECK
set report $::env(COMPARE_REPORT)
close [open $report w]
foreach group $::env(COMPARE_GROUPS) {
  set inputs [get_ports -quiet "${group}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${group}*" -filter "direction == output"]
  foreach {check ports way delay} [list setup $inputs -from max hold $inputs -from min \
                                     output_max $outputs -to max output_min $outputs -to min] {
    set stream [open $report a]
    puts $stream "=== $group $check [llength $ports] ports"
    close $stream
    if {[llength $ports]} {
      report_checks $way $ports -path_delay $delay -group_path_count 1 -digits 3 >> $report
    }
  }
}
set stream [open $report a]
puts $stream "=== end"
close $stream
