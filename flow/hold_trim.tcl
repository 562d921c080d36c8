# HOLD BUFFERS THAT SETUP PAYS FOR
# A hold buffer on a path with less than setup_limit ps of setup at SS is
# taken out while the worst hold through it keeps keep ps at FF without its
# delay, worst setup first. Returns the candidates and the buffers removed.
proc hold_buffer_delay_min {inst} {
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set in [get_pins -of_objects $inst -filter "direction == input"]
  set rise [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
  set fall [expr {[get_property $out arrival_min_fall] - [get_property $in arrival_min_fall]}]
  expr {max($rise, $fall)}
}

proc hold_buffer_trim {setup_limit keep} {
  set candidates {}
  foreach inst [get_cells hold*] {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $out slack_max]
    if {$setup < $setup_limit} {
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
    if {[get_property $out slack_max] >= $setup_limit} {
      continue
    }
    if {[get_property $out slack_min] - [hold_buffer_delay_min $inst] >= $keep} {
      remove_buffers [list $inst]
      incr removed
    }
  }
  return [list [llength $candidates] $removed]
}
