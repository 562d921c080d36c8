source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AT ONE CORNER
# Read as the routed timing reads it, so that the slacks are those of the
# routed timing
source [file join [file dirname [info script]] read_routed.tcl]

set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set mode [file rootname [file tail $::env(REPORT_SDC)]]
puts [format "hold account: corner %s mode %s worst hold %.3f" $::env(CORNER) $mode $hold]

# BUFFERS THAT COULD GO
# With HOLD_ACCOUNT_AIMS (ps at this corner, largest first), each hold
# buffer in turn loses its cell delay where every path through it keeps the
# aim without it. The wire after it stays. Buffers on the paths of least
# setup slack come first, so that setup gains most. The removed buffers of
# each aim are listed in HOLD_ACCOUNT_OUT.aim.
proc cell_delay {buffer} {
  set in [get_pins -of_objects $buffer -filter "direction == input"]
  set out [get_pins -of_objects $buffer -filter "direction == output"]
  set delay 0
  foreach edge [get_timing_edges -from $in -to $out] {
    set delay [expr {max($delay, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
  }
  return $delay
}

proc without {buffer limits} {
  set in [get_pins -of_objects $buffer -filter "direction == input"]
  set out [get_pins -of_objects $buffer -filter "direction == output"]
  foreach limit $limits {
    set_assigned_delay -cell $limit -from $in -to $out 0
  }
}

if {[info exists ::env(HOLD_ACCOUNT_AIMS)]} {
  set ranked {}
  foreach buffer [get_cells hold*] {
    set out [get_pins -of_objects $buffer -filter "direction == output"]
    lappend ranked [list [get_full_name $buffer] [get_property $out slack_max]]
  }
  set ranked [lsort -real -index 1 $ranked]
  set removed {}
  foreach aim $::env(HOLD_ACCOUNT_AIMS) {
    set kept {}
    foreach item $ranked {
      set buffer [get_cells [lindex $item 0]]
      set out [get_pins -of_objects $buffer -filter "direction == output"]
      if {[get_property $out slack_min] - [cell_delay $buffer] >= $aim} {
        without $buffer -min
        lappend removed [lindex $item 0]
      } else {
        lappend kept $item
      }
    }
    set ranked $kept
    set list [open $::env(HOLD_ACCOUNT_OUT).$aim w]
    puts $list [join $removed "\n"]
    close $list
    puts [format "hold account: aim %s: %d buffers could go, worst hold %.3f" $aim [llength $removed] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  exit
}

# With HOLD_ACCOUNT_WITHOUT, the listed buffers lose their cell delay, and
# the session reports the worst setup and hold without them.
if {[info exists ::env(HOLD_ACCOUNT_WITHOUT)]} {
  set list [open $::env(HOLD_ACCOUNT_WITHOUT)]
  set names [split [string trim [read $list]] "\n"]
  close $list
  foreach name $names {
    without [get_cells $name] {-min -max}
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold account: corner %s without %d buffers of %s: setup %.3f hold %.3f" $::env(CORNER) \
    [llength $names] [file tail $::env(HOLD_ACCOUNT_WITHOUT)] $setup $hold]
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  exit
}

set out [open $::env(HOLD_ACCOUNT_OUT) w]
puts $out [format "# corner %s mode %s worst hold %.3f" $::env(CORNER) $mode $hold]

# HOLD BUFFERS FORWARD TO THEIR LOADS
# Each hold buffer is followed through every buffer after it to the pins
# that are not buffer inputs: endpoints (register, macro, clock gate and
# output port pins) or inputs of logic.
set endpoints {}
foreach pin [sta::endpoints] {
  dict set endpoints [get_full_name $pin] 1
}

set logic_pins {}
set ends_served {}
foreach buffer [get_cells hold*] {
  set front [get_pins -of_objects $buffer -filter "direction == output"]
  set sinks {}
  while {[llength $front]} {
    set net [get_nets -of_objects [lindex $front 0]]
    set front [lrange $front 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      set library_cell [$cell liberty_cell]
      set name [get_full_name $load]
      if {$library_cell ne "NULL" && [$library_cell is_buffer]} {
        lappend front [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[dict exists $endpoints $name]} {
        lappend sinks "end=$name"
        dict set ends_served $name 1
      } else {
        lappend sinks "logic=$name"
        dict set logic_pins $name 1
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend sinks "end=[get_full_name $port]"
      dict set ends_served [get_full_name $port] 1
    }
  }
  puts $out "buffer\t[get_full_name $buffer]\t[get_property $buffer ref_name]\t[join $sinks { }]"
}

close $out

# WORST HOLD PATHS SERVED
# In full, with both clock paths, for scripts/hold_account.py: the worst
# path to each endpoint that a hold buffer reaches through buffers, and the
# worst path through each logic input that one drives
sta::redirect_file_begin $::env(HOLD_ACCOUNT_REPORTS)
foreach name [dict keys $ends_served] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  puts "=== endpoint $name"
  report_checks -path_delay min -to $pin -format full_clock_expanded -fields {input_pins} -digits 3
}
foreach name [dict keys $logic_pins] {
  puts "=== through $name"
  report_checks -path_delay min -through [get_pins $name] -format full_clock_expanded -fields {input_pins} \
    -digits 3
}
sta::redirect_file_end

set summary [list [llength [get_cells hold*]] [dict size $logic_pins] [dict size $ends_served]]
puts [format "hold account: %d hold buffers, %d logic inputs, %d endpoints" {*}$summary]
