set stream [open $::env(VIEWS_LIBS)]
set libraries [split [string trim [read $stream]] \n]
close $stream
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS WITHOUT CLOCK DRIVERS
# The top brings its own clock drivers, so the clock ports keep none here.
set stream [open $::env(VIEWS_SDC)]
set lines [split [read $stream] \n]
close $stream
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_(generated_)?clock .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> generated port]} {
    lappend clock_ports $port
  }
}
if {![llength $clock_ports]} {
  error "$::env(VIEWS_SDC) creates no clock on a port"
}
set sdc [file join $::env(VIEWS_WORK) model_$::env(VIEWS_CORNER).sdc]
set out [open $sdc w]
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  puts $out $line
}
close $out
if {$dropped != [llength $clock_ports]} {
  error "$dropped driving cells dropped for the clock ports $clock_ports"
}
read_sdc $sdc

# MODEL
set design [current_design]
set corner $::env(VIEWS_CORNER)
set raw [file join $::env(VIEWS_WORK) liberty_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $raw

set in [open $raw]
set out [open $::env(VIEWS_LIB) w]
puts $out "/* [string toupper $corner] timing model of $design, written by make views (flow/views.mk) from the final layout */"
while {[gets $in line] >= 0} {
  if {[string match "/\* generated-by*" $line]} {
    continue
  }
  puts $out $line
}
close $in
close $out
