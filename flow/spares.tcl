# SPARE CELLS
# Groups of spare gates and flops for metal-only changes, placed after global
# placement so that detailed placement legalizes them with the logic. Each
# group has its own tie cells, every spare input is tied and every output is
# left open. Gates and ties are dont_touch. The flops are left free, since a
# dont_touch flop stops the tree builder, and their clock pins join the clock
# root so that the tree gives them a leaf.
set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set pitch [expr {double($::env(SPARE_PITCH))}]
set margin [expr {double($::env(SPARE_MARGIN))}]

# ROW SEGMENTS
# The lane band is left to the lane groups.
lassign [lmap name {LANE_BAND_X0 LANE_BAND_Y0 LANE_BAND_X1 LANE_BAND_Y1} {expr {double($::env($name))}}] \
  band_x0 band_y0 band_x1 band_y1
set segments {}
set shortest [expr {[info exists ::env(SPARE_SHORTEST_ROW)] ? double($::env(SPARE_SHORTEST_ROW)) : 1.0}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set a [expr {[$box xMin] / $units}]
  set b [expr {[$box xMax] / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set parts [list [list $a $b]]
  if {$y >= $band_y0 && $y <= $band_y1} {
    set parts [list [list $a [expr {min($b, $band_x0)}]] [list [expr {max($a, $band_x1)}] $b]]
  }
  foreach part $parts {
    lassign $part a b
    if {$b - $a >= $shortest} {
      lappend segments [list $a $b $y]
    }
  }
}

# LANE GROUPS
set places {}
for {set lane 0} {[set region [$block findRegion lane_$lane]] ne "NULL"} {incr lane} {
  set box [lindex [$region getBoundaries] 0]
  lappend places [list lane$lane [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] lane_$lane]
}
if {$lane == 0} {
  error "no lane regions: the spare groups need the lane slices first"
}

# GRID GROUPS
# Each grid point moves to the nearest place in a row, at least the margin
# from the row's ends where the row is long enough. A point that lands near
# a group already planned is dropped.
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $units}}] \
  core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set px [expr {$core_x0 + ($i + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set py [expr {$core_y0 + ($j + 0.5) * ($core_y1 - $core_y0) / $grid_rows}]
    set best ""
    foreach segment $segments {
      lassign $segment a b y
      set edge [expr {min($margin, ($b - $a) / 2.0)}]
      set x [expr {min(max($px, $a + $edge), $b - $edge)}]
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign $best distance x y
    set near 0
    foreach place $places {
      if {hypot($x - [lindex $place 1], $y - [lindex $place 2]) < $pitch / 2.0} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend places [list [format r%dc%02d $j $i] $x $y ""]
    }
  }
}

# GROUP CONTENTS
set contents {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] master count
  if {[$db findMaster $master] eq "NULL"} {
    error "spare cell $master is not in the libraries"
  }
  lappend contents {*}[lrepeat $count $master]
}

proc spare_place {inst x y} {
  set units [[$inst getBlock] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $units) - [$master getWidth] / 2}] \
    [expr {round($y * $units) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "[[$inst getMaster] getName] has no output"
}

# GROUPS
# Flops take every input low, so they stay out of shift. Gate inputs take
# the low and high ties in turn, so that both ties are loaded.
set clock_nets [dict create]
foreach clock {clk_core clk_cfg} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set spare_count 0
set spare_area 0
foreach place $places {
  lassign $place label x y region
  set ties [dict create]
  set members {}
  foreach level {high low} master [list $::env(SPARE_TIE_HIGH) $::env(SPARE_TIE_LOW)] {
    set tie [odb::dbInst_create $block [$db findMaster $master] spare_${label}_tie_$level]
    set net [odb::dbNet_create $block spare_${label}_$level]
    [spare_output $tie] connect $net
    $tie setDoNotTouch 1
    spare_place $tie $x $y
    dict set ties $level $net
    lappend members $tie
  }
  set clock [expr {$x < $::env(SPARE_CFG_WEST) ? "clk_cfg" : "clk_core"}]
  set index 0
  foreach master $contents {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${label}_$index]
    set flop [string match SDF* $master]
    set turn 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        $iterm connect [dict get $clock_nets $clock]
        continue
      }
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {$flop} {
        $iterm connect [dict get $ties low]
      } else {
        $iterm connect [dict get $ties [expr {$turn % 2 ? "high" : "low"}]]
        incr turn
      }
    }
    if {!$flop} {
      $inst setDoNotTouch 1
    }
    spare_place $inst $x $y
    lappend members $inst
    incr index
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  if {$region ne ""} {
    set group [$block findGroup $region]
    foreach inst $members {
      $group addInst $inst
    }
  }
  foreach inst $members {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  incr spare_count [llength $members]
  puts [format "spare group %-7s %8.3f %8.3f %3d cells, flops on %s" $label $x $y [llength $members] $clock]
}
global_connect
puts [format "Spare cells: %d groups, %d cells, %.1f um2" [llength $places] $spare_count $spare_area]
