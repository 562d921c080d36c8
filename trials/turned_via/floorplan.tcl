# CORE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Distance from a coordinate up to the next track of a grid
proc to_track {coordinate origin pitch} {
  expr {($origin - $coordinate) % $pitch}
}

# Bank at about x y, moved up and right until its pins' centres lie on an M4
# and an M5 track, so that every pin has an on-grid access point
proc place_bank {inst x y orient} {
  set block [$inst getBlock]
  set tech [$block getTech]
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_pitch
  $inst setOrient $orient
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      break
    }
  }
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {$x + [to_track $pin_x $m5_origin $m5_pitch]}]
  set y [expr {$y + [to_track $pin_y $m4_origin $m4_pitch]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%-32s %-5s %9.3f %9.3f" [$inst getName] $orient [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# BANKS
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
      error "macro [$inst getName] is no displacement bank"
    }
    dict set banks $bank $inst
  }
}
if {[dict size $banks] != 4} {
  error "expected 4 displacement banks, found [dict size $banks]"
}

# MOTION COLUMN
# Two pairs, banks 0 and 1 below, 2 and 3 above. In each pair the lower bank
# is turned R270 (pins up) and the upper R90 (pins down), so that the pins
# face a channel of 14 um. The column is centred in the core height.
set bank_height [[[dict get $banks 0] getMaster] getWidth]
set channel [um 14.0]
set pair_gap [um 10.0]
set column [expr {4 * $bank_height + 2 * $channel + $pair_gap}]
set y [expr {$core_bottom + ($core_top - $core_bottom - $column) / 2}]
foreach {lower upper} {0 1 2 3} {
  place_bank [dict get $banks $lower] $core_left $y R270
  set y [expr {[[[dict get $banks $lower] getBBox] yMax] + $channel}]
  place_bank [dict get $banks $upper] $core_left $y R90
  set y [expr {[[[dict get $banks $upper] getBBox] yMax] + $pair_gap}]
}
