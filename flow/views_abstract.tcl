read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# SUPPLY PIN LAYER
set supply_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply_level == 0 || $level < $supply_level} {
        set supply_level $level
      }
    }
  }
}
if {$supply_level == 0} {
  error "the block has no supply pins"
}

# ABSTRACT
# Every occupied layer is blocked over the whole die, and the obstructions are
# then kept on the routing layers below the supply pins alone. The implant
# layers mean nothing to the top, and the supply pin layer holds nothing but
# the pins, which the top's grid connects to.
set raw [file join $::env(VIEWS_WORK) abstract_raw.lef]
write_abstract_lef -bloat_occupied_layers $raw

set blocked {}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level > 0 && $level < $supply_level} {
    lappend blocked [$layer getName]
  }
}

set in [open $raw]
set out [open $::env(VIEWS_LEF) w]
puts $out "# Abstract of [$block getName], written by make views (flow/views.mk) from the final layout"
set in_obstruction 0
set keep 1
set kept {}
while {[gets $in line] >= 0} {
  if {[string match "# generated-by*" $line]} {
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $blocked}]
    if {$keep} {
      lappend kept $layer
    }
  }
  if {$keep} {
    puts $out $line
  }
}
close $in
close $out

if {![llength $kept]} {
  error "no obstruction on any of $blocked"
}
puts "abstract: obstructions on $kept, supply pins on routing level $supply_level"
