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

# Span on an edge between two bounds, each a macro pattern's side or the
# core's with an optional offset in um (u_track_table.*:left-10)
proc edge_span {bounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set span {}
  foreach bound $bounds {
    if {![regexp {^(\S+):(left|right)([-+][0-9.]+)?$} $bound -> pattern side offset]} {
      error "edge span: cannot read $bound"
    }
    if {$pattern eq "core"} {
      set value [expr {[$core [expr {$side eq "left" ? "xMin" : "xMax"}]] / double($dbu)}]
    } else {
      set value [lindex [macro_span $pattern] [expr {$side eq "left" ? 0 : 1}]]
    }
    lappend span [expr {$value + ($offset eq "" ? 0 : $offset)}]
  }
  join $span -
}

# NORTH: DECODER OVER THE MOTION COLUMN
set_io_pin_constraint -pin_names [get_ports mv_*] -region top:[edge_span $::env(IO_NORTH_MV)]

# SOUTH: NPU STREAMS
# The detection pins reach past each side of the track table, so that their
# 67 port registers spread along the south band and not only under it.
set_io_pin_constraint -pin_names [get_ports det_*] -region bottom:[edge_span $::env(IO_SOUTH_DET)]
set_io_pin_constraint -pin_names [get_ports feat_*] -region bottom:[edge_span $::env(IO_SOUTH_FEAT)]
set_io_pin_constraint -pin_names [get_ports roi_*] -region bottom:[edge_span $::env(IO_SOUTH_ROI)]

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
