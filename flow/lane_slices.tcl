# PROCEDURES
# The flow sources this file inside a proc, so the procs below take the block
# from ord::get_db_block rather than from a caller's variable.

proc lane_band_value {name} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc lane_is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|TIE)} [$master getName]]}
}

# First free x at or after x in a row, on the site grid, past every blocked span
proc lane_free_x {spans x width site origin} {
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$x + $width > $start && $x < $end} {
      set x [expr {$origin + (($end - $origin + $site - 1) / $site) * $site}]
    }
  }
  return $x
}

# LANES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every register of a lane is a slice register. Its column is its stage, and
# its row group is its bit, counted within the corner's word for the packed
# lane inputs.
set stage_columns $::env(LANE_STAGE_COLUMNS)
set column_count $::env(LANE_COLUMNS)
set corner_words {input_features 8 input_weights 15}

set lane_registers [dict create]
set bit_count 1
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.([A-Za-z]\w*?)((?:\[\d+\])*)(\$\w*)?$} $name -> lane base indices]} {
    continue
  }
  set column ""
  foreach {pattern stage} $stage_columns {
    if {[string match $pattern $base]} {
      set column $stage
      break
    }
  }
  if {$column eq ""} {
    error "lane slices: $name has no stage column"
  }
  set indices [regexp -all -inline {\d+} $indices]
  set bit [expr {[llength $indices] ? [lindex $indices end] : 0}]
  set element [expr {[llength $indices] > 1 ? [lindex $indices end-1] : 0}]
  if {[dict exists $corner_words $base]} {
    set width [dict get $corner_words $base]
    set element [expr {$bit / $width}]
    set bit [expr {$bit % $width}]
  }
  set bit_count [expr {max($bit_count, $bit + 1)}]
  dict lappend lane_registers $lane [list $inst $column $bit $base $element]
}
set lane_count [dict size $lane_registers]
if {$lane_count == 0} {
  error "lane slices: no lane registers found"
}

# LANE BAND
# The floorplan gives the band as LANE_BAND_X0, _Y0, _X1 and _Y1 in microns,
# as Tcl globals or in the environment. Without them the band spans the
# feature row's macros and stands 35 um tall on top of them.
set band [lmap name {LANE_BAND_X0 LANE_BAND_Y0 LANE_BAND_X1 LANE_BAND_Y1} {lane_band_value $name}]
if {"" in $band} {
  set core [$block getCoreArea]
  set feature_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst isPlaced] ? [$inst getBBox] : [continue]}
  }]
  if {[llength $feature_boxes]} {
    set band_x0 [tcl::mathfunc::min {*}[lmap box $feature_boxes {$box xMin}]]
    set band_x1 [tcl::mathfunc::max {*}[lmap box $feature_boxes {$box xMax}]]
    set band_y0 [expr {[tcl::mathfunc::max {*}[lmap box $feature_boxes {$box yMax}]] + 2 * $dbu}]
  } else {
    # Shares of the planned 572 x 143 um core: the feature row spans 214 to
    # 535 um and is 84 um tall
    set core_width [expr {[$core xMax] - [$core xMin]}]
    set band_x0 [expr {[$core xMin] + round(0.374 * $core_width)}]
    set band_x1 [expr {[$core xMin] + round(0.935 * $core_width)}]
    set band_y0 [expr {[$core yMin] + round(0.6 * ([$core yMax] - [$core yMin]))}]
  }
  set band_y1 [expr {min($band_y0 + 35 * $dbu, [$core yMax])}]
  set band [lmap value [list $band_x0 $band_y0 $band_x1 $band_y1] {expr {double($value) / $dbu}}]
  puts "Lane slices: no LANE_BAND_* given, band taken as $band um"
}
lassign [lmap value $band {expr {round($value * $dbu)}}] band_x0 band_y0 band_x1 band_y1

# ROWS IN THE BAND
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1 && [$box xMin] < $band_x1 && [$box xMax] > $band_x0} {
    dict set rows [$box yMin] [list [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] [$box yMax]]
  }
}
set row_ys [lsort -integer [dict keys $rows]]
if {[llength $row_ys] < $bit_count} {
  error "lane slices: [llength $row_ys] rows in the band for $bit_count bits"
}
lassign [dict get $rows [lindex $row_ys 0]] orient row_origin site
set row_height [expr {[lindex [dict get $rows [lindex $row_ys 0]] 3] - [lindex $row_ys 0]}]

# SLICE PLACEMENT
# A second run, before a later detailed placement, finds the regions made
# and only adds the cells that repair put into them.
set first_run [expr {[$block findRegion lane_0] eq "NULL"}]
set orient_names {R0 N MX FS MY FN R180 S}
set record {}
if {$first_run} {
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach y $row_ys {
      if {[$box yMin] < $y + $row_height && [$box yMax] > $y && [$box xMin] < $band_x1 && [$box xMax] > $band_x0} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set slot 0
  dict for {lane registers} $lane_registers {
    foreach register $registers {
      set slot [expr {max($slot, [[[lindex $register 0] getMaster] getWidth])}]
    }
  }
  set rows_per_group [expr {[llength $row_ys] / $bit_count}]
  set lane_width [expr {double($band_x1 - $band_x0) / $lane_count}]

  dict for {lane registers} $lane_registers {
    set x0 [expr {$row_origin + round(($band_x0 + $lane * $lane_width - $row_origin) / $site) * $site}]
    set x1 [expr {$row_origin + round(($band_x0 + ($lane + 1) * $lane_width - $row_origin) / $site) * $site}]
    set y0 [lindex $row_ys 0]
    set y1 [expr {[lindex $row_ys end] + $row_height}]
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    odb::dbGroup_create $region lane_$lane
    lappend record [format "region lane_%d %.4f %.4f %.4f %.4f" $lane \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

    # Columns spread evenly over the lane, each wide enough for its fullest
    # bit. Packed, they stand side by side clear of the taps, for a lane
    # too narrow to hold both a column and a tap.
    set counts [dict create]
    foreach register $registers {
      dict incr counts "[lindex $register 1],[lindex $register 2]"
    }
    set pitch [expr {($x1 - $x0) / $column_count}]
    set packed [expr {[lane_band_value LANE_COLUMN_PACKING] eq "1"}]
    set column_slots {}
    for {set column 0} {$column < $column_count} {incr column} {
      set fullest 0
      dict for {key count} $counts {
        if {[lindex [split $key ,] 0] == $column} {
          set fullest [expr {max($fullest, $count)}]
        }
      }
      set slots [expr {max(1, ($fullest + $rows_per_group - 1) / $rows_per_group)}]
      if {!$packed && $slots * $slot > $pitch} {
        error "lane slices: column $column of lane $lane needs [expr {$slots * $slot}] of [format %.0f $pitch] DBU"
      }
      lappend column_slots $slots
    }
    set column_x {}
    set column_ends {}
    if {$packed} {
      set blocked {}
      dict for {y row_spans} $spans {
        foreach span $row_spans {
          if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
            lappend blocked $span
          }
        }
      }
      set used [expr {$slot * [tcl::mathop::+ {*}$column_slots]}]
      set gap [expr {max(0, ($x1 - $x0 - $used - 2 * $site) / ($column_count + 1) / $site * $site)}]
      set x [expr {$x0 + $gap}]
      foreach slots $column_slots {
        set x [lane_free_x $blocked [expr {$row_origin + (($x - $row_origin + $site - 1) / $site) * $site}] \
          [expr {$slots * $slot}] $site $row_origin]
        lappend column_x $x
        lappend column_ends [expr {$x + $slots * $slot}]
        set x [expr {$x + $slots * $slot + $gap}]
      }
      if {[lindex $column_ends end] > $x1} {
        error "lane slices: packed columns of lane $lane end at [lindex $column_ends end], past $x1 DBU"
      }
    } else {
      for {set column 0} {$column < $column_count} {incr column} {
        set slots [lindex $column_slots $column]
        set x [expr {$x0 + $column * $pitch + ($pitch - $slots * $slot) / 2}]
        lappend column_x [expr {$row_origin + (($x - $row_origin) / $site) * $site}]
        lappend column_ends [expr {$x0 + ($column + 1) * $pitch}]
      }
    }

    # Bit 0 in the lowest row group, registers of one bit and stage side by side
    set next [dict create]
    foreach register [lsort -index 3 [lsort -integer -index 4 $registers]] {
      lassign $register inst column bit
      set key $column,$bit
      set index [expr {[dict exists $next $key] ? [dict get $next $key] : 0}]
      dict set next $key [expr {$index + 1}]
      set slots [lindex $column_slots $column]
      set width [[$inst getMaster] getWidth]
      set column_end [lindex $column_ends $column]

      # A tap or a fixed cell that pushes the register out of its column
      # sends it up to the next row of its bit's group
      set row_index [expr {$bit * $rows_per_group + $index / $slots}]
      while 1 {
        if {$row_index >= ($bit + 1) * $rows_per_group} {
          error "lane slices: no room in column $column of lane $lane for [$inst getName]"
        }
        set y [lindex $row_ys $row_index]
        lassign [dict get $rows $y] orient origin site
        set x [expr {[lindex $column_x $column] + ($index % $slots) * $slot}]
        set x [lane_free_x [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}] $x $width $site $origin]
        if {$x + $width <= $column_end} {
          break
        }
        incr row_index
      }
      dict lappend spans $y [list $x [expr {$x + $width}]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend record [format "%s %.4f %.4f %s" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $orient_names $orient]]
    }
  }
}

# LANE FENCES
# Synthesis names only registers by hierarchy, so a lane's logic is found by
# its connections: the cells both reached from the lane's registers and
# reaching them, and the clock gates that clock only the lane.
set owner [dict create]
set report {}
dict for {lane registers} $lane_registers {
  set region [$block findRegion lane_$lane]
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set members [dict create]
  set sources {}
  set outputs {}
  foreach register $registers {
    set inst [lindex $register 0]
    dict set members $inst 1
    lappend sources [[$inst findITerm D] getNet]
    lappend outputs [[$inst findITerm QN] getNet]
  }

  # Clock gates
  foreach register $registers {
    set clock_net [[[lindex $register 0] findITerm CLK] getNet]
    set driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] || [dict exists $members [$driver getInst]]} {
      continue
    }
    set own 1
    foreach load [$clock_net getITerms] {
      if {[$load getIoType] eq "INPUT" && ![dict exists $members [$load getInst]]} {
        set own 0
      }
    }
    if {$own} {
      dict set members [$driver getInst] 1
      lappend sources [[[$driver getInst] findITerm ENA] getNet]
    }
  }

  # Forward from the registers
  set reached [dict create]
  set seen [dict create]
  for {set index 0} {$index < [llength $outputs]} {incr index} {
    set net [lindex $outputs $index]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [dict exists $reached $inst] || [lane_is_boundary $inst]} {
        continue
      }
      dict set reached $inst 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend outputs [$output getNet]
        }
      }
    }
  }

  # Backward from the registers and their gates
  set seen [dict create]
  for {set index 0} {$index < [llength $sources]} {incr index} {
    set net [lindex $sources $index]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![dict exists $reached $inst] || [dict exists $members $inst]} {
      continue
    }
    dict set members $inst 1
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {
        lappend sources [$input getNet]
      }
    }
  }

  # Membership, and cells placed outside the region moved to its edge
  set area 0
  set moved 0
  dict for {inst unused} $members {
    if {[dict exists $owner $inst]} {
      continue
    }
    dict set owner $inst $lane
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x_inside [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y_inside [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$x_inside != $x || $y_inside != $y} {
      $inst setLocation $x_inside $y_inside
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  set region_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  lappend report [list $lane [format "lane_%-3d %5d registers %6d cells %5.1f%% of the region, %d moved in" \
    $lane [llength $registers] [dict size $members] [expr {100.0 * $area / $region_area}] $moved]]
}

# RECORD
if {$first_run} {
  set record_file [expr {[info exists ::env(RESULTS_DIR)] ? "$::env(RESULTS_DIR)/lane_slices.txt" : "lane_slices.txt"}]
  set stream [open $record_file w]
  puts $stream [join $record \n]
  close $stream
  puts "Lane slices: $lane_count lanes, [expr {[llength $record] - $lane_count}] registers fixed, record in $record_file"
}
puts [join [lmap row [lsort -integer -index 0 $report] {lindex $row 1}] \n]
