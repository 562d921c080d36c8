# BARRED CELLS
# The stock flow does not bar DONT_USE_CELLS in this stage.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS AND CONSTRAINTS
# Each corner reads the extracted parasitics, and the constraints are read
# again on them, so that the port budgets count from the routed layout's mean
# clock arrival, as sign-off counts them. With the references chosen at the
# clock tree, port hold at FF read 6 to 9 ps better here than at sign-off.
# The routed ECO stage calls the same procedure after its own repairs.
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC_FILE)
}
read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_repair.spef

# PORT REGISTER CLOCKS
# Where ROUTED_PORT_CLOCK_AIM is set (the routed ECO stage), port registers
# that stand further than that from the mean clock arrival move to a nearby
# clock net (port_clock_moves, flow/port_clocks.tcl), and the changed clock
# nets are routed before the trim and the repair.
if {[info exists ::env(ROUTED_PORT_CLOCK_AIM)]} {
  follow_edits
  port_clock_moves $::env(ROUTED_PORT_CLOCK_AIM) $::env(ROUTED_PORT_CLOCK_REACH)
  puts "Port register clocks: [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
  global_route -end_incremental
  read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_ports.spef
}

# HOLD BUFFERS THAT SETUP PAYS FOR
# Where ROUTED_HOLD_TRIM_SETUP is set (the routed ECO stage), a hold buffer on
# a path short of that much setup at SS is taken out while the worst hold
# through it keeps ROUTED_HOLD_MARGIN and HOLD_TRIM_GUARD at FF without its
# delay, and the changed nets are routed again before the repair. On the
# routed layouts the worst port intake paths kept 30 to 50 ps of hold at FF
# behind two or three such buffers, which the trim on global routes had
# read as needed.
if {[info exists ::env(ROUTED_HOLD_TRIM_SETUP)]} {
  proc trim_delay_min {inst} {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set in [get_pins -of_objects $inst -filter "direction == input"]
    set rise [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
    set fall [expr {[get_property $out arrival_min_fall] - [get_property $in arrival_min_fall]}]
    expr {max($rise, $fall)}
  }

  follow_edits
  set keep [expr {$::env(ROUTED_HOLD_MARGIN) + $::env(HOLD_TRIM_GUARD)}]
  set candidates {}
  foreach inst [get_cells hold*] {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $out slack_max]
    if {$setup < $::env(ROUTED_HOLD_TRIM_SETUP)} {
      lappend candidates [list [get_full_name $inst] $setup]
    }
  }
  set removed 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set inst [get_cells [lindex $candidate 0]]
    set out [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $out slack_max] >= $::env(ROUTED_HOLD_TRIM_SETUP)} {
      continue
    }
    if {[get_property $out slack_min] - [trim_delay_min $inst] >= $keep} {
      remove_buffers [list $inst]
      incr removed
    }
  }
  puts "Routed hold buffers on setup-critical paths: [llength $candidates], removed $removed"
  puts "Routed hold trim: [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
  global_route -end_incremental
  read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_trim.spef
}

# REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired on the routed design at both corners. The
# command extracts, repairs, routes the changed nets again and takes back a
# round that loses.
# ROUTED_REPAIR_OPTIONS adds options of the command where a stage sets it.
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
set options [expr {[info exists ::env(ROUTED_REPAIR_OPTIONS)] ? $::env(ROUTED_REPAIR_OPTIONS) : {}}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$options
