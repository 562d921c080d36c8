# X span in microns of the macros whose names match a pattern
proc macro_span {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left {}
  set right {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend left [$box xMin]
      lappend right [$box xMax]
    }
  }
  if {$left eq {}} {
    error "no macro matches $pattern"
  }
  list [expr {[tcl::mathfunc::min {*}$left] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$right] / double($dbu)}]
}

set core_right [expr {[[[ord::get_db_block] getCoreArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
lassign [macro_span u_motion_acc.*] motion_left motion_right
lassign [macro_span u_feature_store.*] feature_left feature_right

# NORTH: DECODER OVER THE MOTION COLUMN
set_io_pin_constraint -pin_names [get_ports mv_*] -region top:$motion_left-$motion_right

# SOUTH: NPU UNDER THE TRACK TABLE, THE FEATURE ROW AND THE EAST COLUMN
# The detection pins reach 10 um past each side of the track table, so that
# their 67 port registers spread along the south band and not only under it.
lassign [macro_span u_track_table.*] table_left table_right
set_io_pin_constraint -pin_names [get_ports det_*] -region bottom:[expr {$table_left - 10}]-[expr {$table_right + 10}]
set_io_pin_constraint -pin_names [get_ports feat_*] -region bottom:$feature_left-$feature_right
set_io_pin_constraint -pin_names [get_ports roi_*] -region bottom:$feature_right-$core_right

# WEST: CONFIGURATION, CLOCKS, RESET, SCAN ENABLE, INFERENCE REQUEST
# The east edge is kept free by the pin placer's exclusion.
set_io_pin_constraint -pin_names [get_ports {cfg_* clk_core clk_cfg rst_n scan_en infer_req}] -region left:*

# WEST: SCAN CHAINS
# Each chain is stitched through one horizontal stripe of the die, out along
# its lower half and back along its upper half, and the stripes follow the
# order of the scan_in pins. scan_in[n] and scan_out[n] therefore share the
# nth sixteenth of the west edge, so that both ends of a chain lie beside its
# pins. scan_out has half a clk_core period outside the block in functional
# mode.
set chain_count [llength [get_ports scan_in*]]
set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set low [expr {$chain * $die_top / $chain_count}]
  set high [expr {($chain + 1) * $die_top / $chain_count}]
  set_io_pin_constraint -pin_names [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]] -region left:$low-$high
}
