# LIBRARIES
# The Liberty files are the ones that sign-off's power script read, the
# SRAM models it wrote for the workload included.
suppress_message STA 1212
set script [open $::env(POWER_SCRIPT)]
set text [read $script]
close $script
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
  error "no Liberty list in $::env(POWER_SCRIPT)"
}
foreach library $libraries {
  read_liberty $library
}

# LAYOUT AND PARASITICS
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# The parasitics name their hierarchy with their own divider.
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ACTIVITY
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# BOTH ANALYSES
# Each register's power on the workload, then again with its clock pin held
# still. The difference is the clock pin's part.
set scene [sta::cmd_scene]
set registers [all_registers -cells]
if {![llength $registers]} {
  error "no registers in $::env(POWER_DEF)"
}
foreach register $registers {
  set name [string map {\\ {}} [get_full_name $register]]
  set clocks [get_pins -of_objects $register -filter "is_register_clock == 1"]
  if {[llength $clocks] != 1} {
    error "$name has [llength $clocks] clock pins"
  }
  set pin_name [string map {\\ {} / .} [get_full_name $clocks]]
  if {![info exists ::so::activity($pin_name)]} {
    error "no activity for $pin_name"
  }
  lappend names $name
  lappend clock_pins $clocks
  lappend duties [lindex $::so::activity($pin_name) 1]
  lappend before [sta::instance_power $register $scene]
}

# The duty is kept, so the state-dependent leakage stays as it was.
foreach pin $clock_pins duty $duties {
  sta::set_power_pin_activity $pin 0 $duty
}

set table [open $::env(POWER_REGISTERS).new w]
puts $table "register\ttotal_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w"
foreach register $registers name $names power $before {
  set still [sta::instance_power $register $scene]
  set clock {}
  foreach full $power part $still {
    lappend clock [expr {$full - $part}]
  }
  puts $table [join [list $name [lindex $power 3] {*}[lrange $clock 0 2]] \t]
}
close $table
file rename -force $::env(POWER_REGISTERS).new $::env(POWER_REGISTERS)
puts "registers: [llength $registers]"
