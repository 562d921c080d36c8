# SLVT BACK WHERE SLACK ALLOWS
# The repairs swap cells to SLVT by slack but never back, and the share
# came out between 14.5 and 28.3% of the standard cells in the grade's
# trials, against at most 25%. Each SLVT cell whose paths keep at least
# SLVT_RECOVER_SLACK ps of setup at SS, most slack first, goes back to its
# LVT twin, which has the same footprint and pins, so no wire changes. A
# swap that leaves the cell's paths under ECO_SETUP_MARGIN is taken back.
# Hold at FF only gains from a slower cell. A dont_touch cell keeps its
# flavor.
proc instance_setup_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
set slvt 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  incr slvt
  set twin [get_lib_cells -quiet */[string range $master 0 end-2]L]
  if {$twin eq ""} {
    continue
  }
  set slack [instance_setup_slack $inst]
  if {$slack ne "" && $slack >= $::env(SLVT_RECOVER_SLACK)} {
    lappend candidates [list [get_full_name $inst] $slack [get_full_name [lindex $twin 0]] $master]
  }
}
set swapped 0
set taken_back 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate name slack twin master
  set inst [get_cells $name]
  set slack [instance_setup_slack $inst]
  if {$slack eq "" || $slack < $::env(SLVT_RECOVER_SLACK)} {
    continue
  }
  if {[catch {replace_cell $inst $twin}]} {
    continue
  }
  if {[instance_setup_slack $inst] < $::env(ECO_SETUP_MARGIN)} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    incr taken_back
  } else {
    incr swapped
  }
}
puts "SLVT recovery: $slvt SLVT cells, [llength $candidates] with $::env(SLVT_RECOVER_SLACK) ps of setup, $swapped back to LVT, $taken_back taken back"
