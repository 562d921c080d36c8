# CORE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# Macro corner on the site grid, moved down so that its pins sit on M4 tracks
proc place_macro {inst x y orient} {
  set block [$inst getBlock]
  set core_left [[$block getCoreArea] xMin]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orient in {R180 MX}} {
    set pin_center [expr {[[$inst getMaster] getHeight] - $pin_center}]
  }
  set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$y - (($y + $pin_center - $m4_origin) % $m4_pitch)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%-48s %-18s %-4s %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    $orient [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# SRAMS BY THEIR PLACE IN THE DATA FLOW
set motion_banks [dict create]
set feature_halves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_motion_acc\.g_bank\[(\d)\]\.} $name -> bank]} {
    dict set motion_banks $bank $inst
  } elseif {[regexp {^u_feature_store\.g_bank\[(\d)\]\.g_half\[(\d)\]\.} $name -> bank half]} {
    dict set feature_halves "$bank $half" $inst
  } elseif {[string match u_track_table.* $name]} {
    set track_table $inst
  } elseif {[string match u_roi_out.* $name]} {
    set output_buffer $inst
  } else {
    error "macro $name belongs to no region of the floorplan"
  }
}
if {[dict size $motion_banks] != 4 || [dict size $feature_halves] != 8 ||
    ![info exists track_table] || ![info exists output_buffer]} {
  error "expected 4 motion banks, 8 feature halves, a track table and an output buffer"
}

# REGION SIZES
# The outline's settings give the arrangement. FLOORPLAN_ROWS is 1 for the
# feature row on the south band with the output buffer in the north-east
# corner, and 2 for bank pairs 0 and 1 on the south band, 2 and 3 above them
# on the north edge, with the output buffer under the motion column.
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "floorplan: $name is not set"
  }
  return $::env($name)
}
set west_strip [um [setting FLOORPLAN_WEST_STRIP]]
set motion_channel [um [setting FLOORPLAN_MOTION_CHANNEL]]
set feature_channel [um [setting FLOORPLAN_FEATURE_CHANNEL]]
set pair_gap [um [setting FLOORPLAN_PAIR_GAP]]
set south_band [um [setting FLOORPLAN_SOUTH_BAND]]
set feature_rows [setting FLOORPLAN_ROWS]
if {$feature_rows ni {1 2}} {
  error "floorplan: FLOORPLAN_ROWS is $feature_rows, not 1 or 2"
}

# MOTION COLUMN
# Two mirrored pairs, banks 0 and 1 west, each pair's pins (east at MY, west
# at R0) facing its channel. The banks stand upright, because turned a
# quarter their M4 pins have no legal access. With one feature row they are
# centred on the core's height, with two they stand against the north band.
set motion_master [[dict get $motion_banks 0] getMaster]
set motion_width [$motion_master getWidth]
if {$feature_rows == 1} {
  set motion_y [expr {($core_bottom + $core_top - [$motion_master getHeight]) / 2}]
} else {
  set motion_y [expr {$core_top - [um [setting FLOORPLAN_NORTH_BAND]] - [$motion_master getHeight]}]
}
set x [expr {$core_left + $west_strip}]
foreach {west east} {0 1 2 3} {
  place_macro [dict get $motion_banks $west] $x $motion_y MY
  set x [expr {$x + $motion_width + $motion_channel}]
  place_macro [dict get $motion_banks $east] $x $motion_y R0
  set x [expr {$x + $motion_width + $pair_gap}]
}
set motion_end [expr {$x - $pair_gap}]

set feature_width [[[dict get $feature_halves "0 0"] getMaster] getWidth]
set feature_height [[[dict get $feature_halves "0 0"] getMaster] getHeight]
set feature_y [expr {$core_bottom + $south_band}]
set buffer_master [$output_buffer getMaster]
if {$feature_rows == 1} {

  # EAST COLUMN
  # Output buffer in the north-east corner with its pins facing the collector
  set buffer_x [expr {$core_right - [$buffer_master getWidth]}]
  place_macro $output_buffer $buffer_x [expr {$core_top - [$buffer_master getHeight]}] R0

  # FEATURE ROW
  # Bank pairs 0 to 3 west to east, centred between the motion column and
  # the east column, so the sampler has the west end of the lane band and
  # the collector the east end
  set row_width [expr {4 * (2 * $feature_width + $feature_channel) + 3 * $pair_gap}]
  set row_x [expr {($motion_end + $buffer_x - $row_width) / 2}]
  set x $row_x
  for {set bank 0} {$bank < 4} {incr bank} {
    place_macro [dict get $feature_halves "$bank 0"] $x $feature_y MY
    set x [expr {$x + $feature_width + $feature_channel}]
    place_macro [dict get $feature_halves "$bank 1"] $x $feature_y R0
    set x [expr {$x + $feature_width + $pair_gap}]
  }

  # TRACK TABLE
  # In the gap between the motion column and the feature row, on the south
  # band under the det_ pins, with its pins facing west to the box
  # propagator and the scheduler across a third of the gap. Placed at the
  # east end, the table stretched their paths 550 um across the die.
  set table_x [expr {$motion_end + ($row_x - $motion_end) / 3}]
  place_macro $track_table $table_x $feature_y R0
} else {

  # OUTPUT BUFFER
  # Under the motion column at its east end, on the south band, with its
  # pins facing west to the collector's word register
  set buffer_x [expr {$motion_end - [$buffer_master getWidth]}]
  place_macro $output_buffer $buffer_x $feature_y R0

  # TRACK TABLE
  # East of the motion column across a channel for its west-facing pins, on
  # the south band under the det_ pins
  set table_x [expr {$motion_end + [um [setting FLOORPLAN_TABLE_CHANNEL]]}]
  place_macro $track_table $table_x $feature_y R0

  # FEATURE ROWS
  # Pairs 0 and 1 on the south band east of the table, pairs 2 and 3 on the
  # north band directly above them, so that the four pair channels stand in
  # two vertical lines over the lane band. The north pairs are flipped about
  # the x axis. Their clock, enable and address pins, at the top of an
  # upright bank, then face the lane band as the south pairs' do, and their
  # clock gates' enables cross the band and not the whole bank.
  set row_x [expr {$table_x + [[$track_table getMaster] getWidth] + $pair_gap}]
  set north_y [expr {$core_top - [um [setting FLOORPLAN_NORTH_BAND]] - $feature_height}]
  for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$row_x + ($bank % 2) * (2 * $feature_width + $feature_channel + $pair_gap)}]
    if {$bank < 2} {
      lassign [list $feature_y MY R0] y west_orient east_orient
    } else {
      lassign [list $north_y R180 MX] y west_orient east_orient
    }
    place_macro [dict get $feature_halves "$bank 0"] $x $y $west_orient
    set x [expr {$x + $feature_width + $feature_channel}]
    place_macro [dict get $feature_halves "$bank 1"] $x $y $east_orient
  }
}

# LANE BAND
# The flow settings give the lane band as numbers. It must span the feature
# row and stand clear of the row's 2 um halo, so a change that moves the row
# stops here until the band is moved too. With two rows the band fills the
# space between them.
set dbu [$block getDbUnitsPerMicron]
set feature_boxes [lmap inst [dict values $feature_halves] {$inst getBBox}]
set row_left [tcl::mathfunc::min {*}[lmap box $feature_boxes {$box xMin}]]
set row_right [tcl::mathfunc::max {*}[lmap box $feature_boxes {$box xMax}]]
set row_top [tcl::mathfunc::min {*}[lmap box $feature_boxes {$box yMax}]]
set band_bottom [expr {$row_top + [um 2.0]}]
set expected [list LANE_BAND_X0 $row_left LANE_BAND_X1 $row_right LANE_BAND_Y0 $band_bottom]
if {$feature_rows == 2} {
  set north_bottom [tcl::mathfunc::max {*}[lmap box $feature_boxes {$box yMin}]]
  lappend expected LANE_BAND_Y1 [expr {$north_bottom - [um 2.0]}]
}
foreach {name expected} $expected {
  if {abs([um $::env($name)] - $expected) > [um 0.01]} {
    error [format "%s is %s um, the feature row gives %.3f um" $name $::env($name) [expr {double($expected) / $dbu}]]
  }
}
