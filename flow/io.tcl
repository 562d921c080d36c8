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

# SOUTH: NPU UNDER THE FEATURE ROW AND THE EAST COLUMN
set_io_pin_constraint -pin_names [get_ports feat_*] -region bottom:$feature_left-$feature_right
set_io_pin_constraint -pin_names [get_ports {det_* roi_*}] -region bottom:$feature_right-$core_right

# WEST: CONFIGURATION, CLOCKS, RESET, SCAN, INFERENCE REQUEST
# The east edge is kept free by the pin placer's exclusion.
set_io_pin_constraint -pin_names [get_ports {cfg_* clk_core clk_cfg rst_n scan_* infer_req}] -region left:*
