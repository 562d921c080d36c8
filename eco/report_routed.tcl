# The flow's routed report of one corner and mode, then the paths that the
# patch made or changed
source $::env(REPORT_ROUTED_TCL)

# NEW PATHS
# Each is named, with its worst setup and hold slack in this session
# Shift mode holds scan_en high, so a path into a functional D input is not
# timed there, and such a path is reported as none.
proc new_path {name args} {
  set mode [file rootname [file tail $::env(REPORT_SDC)]]
  set slack {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay {*}$args]
    if {![llength $paths]} {
      if {$mode eq "shift"} {
        puts [format "new path: %s corner %s mode %s none" $name $::env(CORNER) $mode]
        return
      }
      error "no $delay path for $name"
    }
    # A path found is freed by the next search, so its slack is read first
    lappend slack [get_property [lindex $paths 0] slack]
  }
  puts [format "new path: %s corner %s mode %s setup %.2f hold %.2f" $name $::env(CORNER) $mode {*}$slack]
  report_checks -path_delay max {*}$args -fields {slew cap fanout}
  report_checks -path_delay min {*}$args -fields {slew cap fanout}
}

new_path write_to_setting -to [get_pins spare_r4c00_14/D]
new_path crossing -from [get_pins spare_r4c00_14/CLK] -to [get_pins spare_r3c03_14/D]
new_path copy_to_active -from [get_pins spare_r3c03_14/CLK] -to [get_pins spare_r4c03_14/D]
new_path pass_and_reset -to [get_pins spare_r4c03_14/D]
new_path select_to_offsets -from [get_pins spare_r4c03_14/CLK]
new_path request_x_to_offset -through [get_pins {spare_r3c04_5/Y spare_r3c04_10/Y}]
new_path request_y_to_offset -through [get_pins {spare_r4c04_5/Y spare_r4c04_10/Y}]
new_path read_bit5 -through [get_pins spare_r4c00_7/Y]
new_path read_bit8 -through [get_pins spare_r4c00_6/Y]
new_path read_bit9 -through [get_pins spare_r4c00_11/Y]

# SPARE GATES
# Worst setup and hold through the output of each spare cell taken
set stream [open $::env(REPORT_SPARES)]
set spares [split [string trim [read $stream]] "\n"]
close $stream
foreach spare $spares {
  set output [get_pins -quiet "$spare/Y $spare/QN"]
  if {[llength $output] != 1} {
    error "spare $spare has no single output"
  }
  set slack {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through $output]
    lappend slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts [format "spare gate: %s corner %s mode %s setup %s hold %s" $spare $::env(CORNER) \
    [file rootname [file tail $::env(REPORT_SDC)]] {*}$slack]
}
