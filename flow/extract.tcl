# PARASITICS OF THE ROUTED DESIGN
# The routed reports read the same extraction engine and rules as sign-off,
# from the DEF. The technology LEF gives the cut layers no resistance, so
# each one takes the platform's via resistance first.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [[ord::get_db] getTech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (V\d+) -resistance (\S+)} $line -> layer kohms]} {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {!$cuts} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
