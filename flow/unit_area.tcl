foreach lef $::env(AREA_LEFS) {
  read_lef $lef
}
read_def $::env(AREA_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS BY NAME
# Synthesis keeps the hierarchy in register and macro names only. The lane
# index is dropped, so all lanes count as one unit and the per-lane figure is
# the unit's area over the lane count.
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} {
    return lanes
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}

# SEEDS
# Registers and macros carry their unit. Clock buffers, taps and fill go to
# groups of their own.
set unit [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    dict set unit $inst [unit_of_name [$inst getName]]
  } elseif {[string match TAPCELL* $cell]} {
    dict set unit $inst taps
  } elseif {[string match FILLER* $cell] || [string match DECAP* $cell]} {
    dict set unit $inst fill
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} {
    set name_unit [unit_of_name [$inst getName]]
    dict set unit $inst [expr {$name_unit eq "" ? "other registers" : $name_unit}]
  } else {
    lappend pending $inst
  }
}

# Clock tree: every cell whose output reaches only clock pins
foreach inst $pending {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    dict set unit $inst clock
  }
}

# LOGIC BY ITS LOADS
# Each logic cell joins the unit that most of its loads belong to, taken in
# passes back from the registers and macros.
for {set pass 0} {$pass < 200} {incr pass} {
  set left {}
  set changed 0
  foreach inst $pending {
    if {[dict exists $unit $inst]} {
      continue
    }
    set votes [dict create]
    set ports 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst || [$load getIoType] ne "INPUT"} {
          continue
        }
        if {[dict exists $unit $load_inst]} {
          dict incr votes [dict get $unit $load_inst]
        }
      }
      if {[llength [$net getBTerms]]} {
        incr ports
      }
    }
    if {[dict size $votes] == 0} {
      if {$ports} {
        dict set unit $inst ports
        incr changed
      } else {
        lappend left $inst
      }
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set unit $inst $best
    incr changed
  }
  set pending $left
  if {!$changed} {
    break
  }
}
foreach inst $pending {
  dict set unit $inst unloaded
}

# REPORT
set area [dict create]
set count [dict create]
dict for {inst name} $unit {
  if {[[$inst getMaster] isBlock]} {
    set name macros
  }
  dict incr count $name
  set previous [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
  dict set area $name [expr {$previous + [cell_area $inst] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
puts [format "core %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {double($value) / $dbu}}]]
foreach name [lsort [dict keys $area]] {
  puts [format "unit %-22s %7d cells %10.2f um2" [string map {" " _} $name] [dict get $count $name] [dict get $area $name]]
}
