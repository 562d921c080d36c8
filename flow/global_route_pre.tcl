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
# buffer's own delay and HOLD_TRIM_GUARD ps taken off.
proc buffer_delay_min {inst} {
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set in [get_pins -of_objects $inst -filter "direction == input"]
  set rise [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
  set fall [expr {[get_property $out arrival_min_fall] - [get_property $in arrival_min_fall]}]
  expr {max($rise, $fall)}
}

set candidates {}
foreach inst [get_cells hold*] {
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set setup [get_property $out slack_max]
  if {$setup < $::env(HOLD_TRIM_SETUP)} {
    lappend candidates [list [get_full_name $inst] $setup]
  }
}
set removed 0
foreach candidate [lsort -real -index 1 $candidates] {
  set inst [get_cells [lindex $candidate 0]]
  if {$inst eq ""} {
    continue
  }
  set out [get_pins -of_objects $inst -filter "direction == output"]
  if {[get_property $out slack_max] >= $::env(HOLD_TRIM_SETUP)} {
    continue
  }
  set keep [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_TRIM_GUARD)}]
  if {[get_property $out slack_min] - [buffer_delay_min $inst] >= $keep} {
    remove_buffers [list $inst]
    incr removed
  }
}
puts "Hold buffers on setup-critical paths: [llength $candidates], removed $removed"
estimate_parasitics -placement
