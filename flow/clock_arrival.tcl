# PROCEDURES
# Clock arrivals are taken midway between early and late, as the port
# budgets take them, for a clock's rising edge.

proc clock_rise_arrival {pin scene {clock clk_core}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of the registers that drive an SRAM's inputs
proc sram_launch_pins {macro} {
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set data [lmap pin $inputs {expr {[get_name $pin] eq "clk" ? [continue] : $pin}}]
  set pins {}
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    set cell [$start instance]
    if {$cell ne "NULL" && [regexp {^(SDF|DFF|DLL|DHL)} [get_name [$cell liberty_cell]]]} {
      lappend pins $start
    }
  }
  return $pins
}

proc mean_clock_rise {pins scene {clock clk_core}} {
  set times {}
  foreach pin $pins {
    set time [clock_rise_arrival $pin $scene $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# How far each SRAM's clock comes ahead of its launching registers at every
# corner:
# {macro {scene {sram launch advance}}}
proc sram_clock_advance {macros} {
  set advance {}
  foreach macro $macros {
    set clock_pin [get_pins $macro/clk]
    set launch [sram_launch_pins $macro]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      set sram [clock_rise_arrival $clock_pin $scene]
      set mean [mean_clock_rise $launch $scene]
      if {$sram eq "" || $mean eq ""} {
        dict set advance $macro $scene [list $sram $mean ""]
      } else {
        dict set advance $macro $scene [list $sram $mean [expr {$mean - $sram}]]
      }
    }
  }
  return $advance
}

# Distance from the driver of a clock net to an instance, in um
proc tap_distance {net inst} {
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
