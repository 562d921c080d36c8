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
set west_strip [um 30.0]        ;# AXI4-Lite, reset, scan and infer_req logic
set motion_channel [um 16.0]    ;# read-modify-write logic of a bank pair
set feature_channel [um 14.0]   ;# half and group select of a bank
set pair_gap [um 6.0]           ;# backs of two neighbouring pairs
set south_band [um 7.56]        ;# port registers of the NPU streams

# MOTION COLUMN
# Two mirrored pairs, banks 0 and 1 west, each pair's pins (east at MY, west
# at R0) facing its channel. The banks stand upright, because turned a
# quarter their M4 pins have no legal access.
set motion_master [[dict get $motion_banks 0] getMaster]
set motion_width [$motion_master getWidth]
set motion_y [expr {($core_bottom + $core_top - [$motion_master getHeight]) / 2}]
set x [expr {$core_left + $west_strip}]
foreach {west east} {0 1 2 3} {
  place_macro [dict get $motion_banks $west] $x $motion_y MY
  set x [expr {$x + $motion_width + $motion_channel}]
  place_macro [dict get $motion_banks $east] $x $motion_y R0
  set x [expr {$x + $motion_width + $pair_gap}]
}
set motion_end [expr {$x - $pair_gap}]

# EAST COLUMN
# Output buffer in the north-east corner with its pins facing the collector
set buffer_master [$output_buffer getMaster]
set buffer_x [expr {$core_right - [$buffer_master getWidth]}]
place_macro $output_buffer $buffer_x [expr {$core_top - [$buffer_master getHeight]}] R0

# FEATURE ROW
# Bank pairs 0 to 3 west to east, centred between the motion column and the
# east column, so the sampler has the west end of the lane band and the
# collector the east end
set feature_width [[[dict get $feature_halves "0 0"] getMaster] getWidth]
set row_width [expr {4 * (2 * $feature_width + $feature_channel) + 3 * $pair_gap}]
set row_x [expr {($motion_end + $buffer_x - $row_width) / 2}]
set x $row_x
set feature_y [expr {$core_bottom + $south_band}]
for {set bank 0} {$bank < 4} {incr bank} {
  place_macro [dict get $feature_halves "$bank 0"] $x $feature_y MY
  set x [expr {$x + $feature_width + $feature_channel}]
  place_macro [dict get $feature_halves "$bank 1"] $x $feature_y R0
  set x [expr {$x + $feature_width + $pair_gap}]
}

# TRACK TABLE
# In the gap between the motion column and the feature row, on the south band
# under the det_ pins, with its pins facing west to the box propagator and
# the scheduler across a third of the gap. Placed at the east end, the table
# stretched their paths 550 um across the die.
set table_x [expr {$motion_end + ($row_x - $motion_end) / 3}]
place_macro $track_table $table_x $feature_y R0

# LANE BAND
# The flow settings give the lane band as numbers. It must span the feature
# row and stand clear of the row's 2 um halo, so a change that moves the row
# stops here until the band is moved too.
set dbu [$block getDbUnitsPerMicron]
set feature_boxes [lmap inst [dict values $feature_halves] {$inst getBBox}]
set row_left [tcl::mathfunc::min {*}[lmap box $feature_boxes {$box xMin}]]
set row_right [tcl::mathfunc::max {*}[lmap box $feature_boxes {$box xMax}]]
set row_top [tcl::mathfunc::max {*}[lmap box $feature_boxes {$box yMax}]]
set band_bottom [expr {$row_top + [um 2.0]}]
foreach {name expected} [list LANE_BAND_X0 $row_left LANE_BAND_X1 $row_right LANE_BAND_Y0 $band_bottom] {
  if {abs([um $::env($name)] - $expected) > [um 0.01]} {
    error [format "%s is %s um, the feature row gives %.3f um" $name $::env($name) [expr {double($expected) / $dbu}]]
  }
}
