define_corners ss ff
foreach {corner list} [list ss $::env(VIEWS_SLOW_LIBS) ff $::env(VIEWS_FAST_LIBS)] {
  set stream [open $list]
  set libraries [split [string trim [read $stream]] \n]
  close $stream
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
read_spef -corner ss $::env(VIEWS_SLOW_SPEF)
read_spef -corner ff $::env(VIEWS_FAST_SPEF)

# CONSTRAINTS BEHIND THE ROUTED TREE
# Each port budget is written against the register that at_mean_arrival picks
# nearest the mean clock arrival at both corners.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set raw [file join $::env(VIEWS_WORK) $::env(VIEWS_MODE)_raw.sdc]
write_sdc $raw

# STANDALONE COPY
# With both corners loaded the writer names the slow library of each driving
# cell, which a fast session lacks, so the library is left to the cell name
# alone, as the mode's own constraints give it.
set in [open $raw]
set out [open $::env(VIEWS_SDC) w]
puts $out "# $::env(VIEWS_MODE) constraints of [current_design], written by make views (flow/views.mk) from the routed block"
while {[gets $in line] >= 0} {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  puts $out $line
}
close $in
close $out
