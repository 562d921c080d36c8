source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Estimates from placement or global routes, or extraction at each corner
# once the design is routed
switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    set_extraction_rules_file $::env(RCX_RULES)
    extract_parasitics -for_timing
  }
}

# SETUP AND HOLD AT EACH CORNER
puts [format "\n%-6s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  puts [format "%-6s %12.2f %12.2f %12.2f %12.2f" $scene \
    {*}[lmap value [list [sta::worst_slack_scene $corner max] [sta::total_negative_slack_scene_cmd $corner max] \
      [sta::worst_slack_scene $corner min] [sta::total_negative_slack_scene_cmd $corner min]] {
      sta::time_sta_ui $value
    }]]
}
puts "\n=== worst setup paths at the slow corner"
report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scene slow -fields {slew cap fanout}
puts "\n=== worst hold paths at the fast corner"
report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scene fast -fields {slew cap fanout}
puts "\n=== worst hold paths at the slow corner"
report_checks -path_delay min -scene slow -group_path_count 5 -endpoint_path_count 1 -format end

# CLOCKS
puts "\n=== clock skew and latency"
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
  report_clock_latency -scenes $scene
}

# SRAM CLOCK ARRIVALS
# How far each SRAM's clock pin comes ahead of the mean clock arrival of the
# registers that drive its inputs
puts "\n=== SRAM clock ahead of the launching registers (ps)"
set macros [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
set advance [sram_clock_advance $macros]
puts [format "%-52s %8s %8s %8s %8s %8s %8s" macro "SS sram" "SS regs" "SS ahead" "FF sram" "FF regs" "FF ahead"]
dict for {macro scenes} $advance {
  set row [list $macro]
  foreach scene {slow fast} {
    lappend row {*}[lmap value [dict get $scenes $scene] {expr {$value eq "" ? "-" : [format %.1f $value]}}]
  }
  puts [format "%-52s %8s %8s %8s %8s %8s %8s" {*}$row]
}

# SRAM CLOCK WINDOWS
# An SRAM's advance is inside its window while it is at least 45 ps at FF
# (input hold), its inputs and its gate's enable still meet setup at SS
# (each picosecond of advance costs them one) and its read path into the
# read registers (E0 to E1, which the advance lengthens) meets setup at SS.
puts "\n=== SRAM clock windows (ps)"
puts [format "%-52s %8s %8s %8s" macro "FF ahead" "SS in" "SS read"]
proc worst_setup {args} {
  set ends [find_timing_paths {*}$args -path_delay max -scene slow -group_path_count 1]
  if {$ends eq {}} {
    return "-"
  }
  format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set gates [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^(.*)\.u_sram\.u_gate\.u_icg$} [string map {\\ {}} [get_full_name $cell]] -> unit]} {
    dict set gates $unit $cell
  }
}
dict for {macro scenes} $advance {
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set data [lmap pin $inputs {expr {[get_name $pin] eq "clk" ? [continue] : $pin}}]
  regexp {^(.*)\.u_sram\.u_macro$} [string map {\\ {}} $macro] -> unit
  if {[dict exists $gates $unit]} {
    lappend data [get_pins -of_objects [dict get $gates $unit] -filter "name == ENA"]
  }
  set in [worst_setup -to $data]
  set read [worst_setup -from [get_cells $macro]]
  set fast [lindex [dict get $scenes fast] 2]
  puts [format "%-52s %8s %8s %8s" $macro [expr {$fast eq "" ? "-" : [format %.1f $fast]}] $in $read]
}

# AREA
report_design_area
