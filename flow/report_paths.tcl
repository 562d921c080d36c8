source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

# PARASITICS
# Ideal clocks at placement, the tree's arrivals on global routes
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
}

# CELLS BY NAME
# The netlist is flat, so units and macros are found by their names' prefixes.
set registers [dict create]
set macro_inputs [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    dict lappend macro_inputs $name [get_pins -of_objects $cell -filter "direction == input"]
  } elseif {[string match ICG* $master] && [regexp {\.u_sram\.u_gate\.} $name]} {
    dict lappend macro_inputs $name [get_pins -of_objects $cell -filter "name == ENA"]
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    dict lappend registers $name $cell
  }
}

proc cells_named {pattern} {
  set found {}
  dict for {name cells} $::registers {
    if {[regexp $pattern $name]} {
      lappend found {*}$cells
    }
  }
  return $found
}

proc macro_pins {pattern} {
  set found {}
  dict for {name pins} $::macro_inputs {
    if {[regexp $pattern $name]} {
      lappend found {*}[join $pins]
    }
  }
  return $found
}

# PATHS TO WATCH
# Each group's worst setup path, from registers to registers, or to macro
# inputs and the enables of the macros' clock gates
set groups [list \
  "feature read to lane inputs (E1 to E2)" \
    [cells_named {^u_feature_store\.}] [cells_named {^g_lane\[\d+\]\.u_lane\.input_}] \
  "feature writes to banks 2 and 3" \
    [cells_named {^u_feature_store\.}] [macro_pins {^u_feature_store\.g_bank\[[23]\]\.}] \
  "box propagator to the motion banks" \
    [cells_named {^u_box_prop\.}] [macro_pins {^u_motion_acc\.}] \
  "box propagator to the track table" \
    [cells_named {^u_box_prop\.}] [macro_pins {^u_track_table\.}] \
  "collector to the output buffer" \
    [cells_named {^u_roi_out\.}] [macro_pins {^u_roi_out\.}] \
  "lanes to the collector" \
    [cells_named {^g_lane\[\d+\]\.u_lane\.}] [cells_named {^u_roi_out\.}] \
]
puts [format "\n%-42s %10s" group "setup (ps)"]
set details {}
foreach {group from to} $groups {
  if {$from eq {} || $to eq {}} {
    error "paths: group '$group' matches no cells"
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {$ends eq {}} {
    error "paths: group '$group' has no timed path"
  }
  set slack [get_property [lindex $ends 0] slack]
  puts [format "paths: %-42s %10.2f" $group $slack]
  lappend details $group $from $to
}
foreach {group from to} $details {
  puts "\n=== $group"
  report_checks -from $from -to $to -path_delay max -fields {slew cap fanout}
}
