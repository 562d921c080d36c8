source [file join [file dirname [info script]] clock_arrival.tcl]

# PROCEDURES
# Nets of clk_core's own tree in its true phase: reached from the port
# through buffers and pairs of inverters, never through a gate
proc tree_tap_nets {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inverted 0
    set source $net
    while {![llength [$source getBTerms]]} {
      set up [$source getFirstOutput]
      if {$up eq "NULL" || ![regexp {^(BUF|HB|INV)} [set master [[[$up getInst] getMaster] getName]]]} {
        set source "NULL"
        break
      }
      set inverted [expr {$inverted ^ [string match INV* $master]}]
      set source [[[$up getInst] findITerm A] getNet]
    }
    if {$source ne "NULL" && !$inverted && [[lindex [$source getBTerms] 0] getName] eq "clk_core"} {
      lappend taps $net
    }
  }
  return $taps
}

# The registers that launch into an SRAM get a buffer ahead of their clock
# pins on each leaf net, one level a round, until the SRAM is early enough.
# Returns the advance and the number of levels added.
proc delay_launch {macro sram_pin early_needed} {
  estimate_parasitics -placement
  for {set round 0} {1} {incr round} {
    set launch [sram_launch_pins $macro]
    set advance [expr {[mean_clock_rise $launch fast] - [clock_rise_arrival $sram_pin fast]}]
    puts [format "%-52s launch delayed by %d buffers  early by %6.1f ps" $macro $round $advance]
    if {$advance >= $early_needed || $round >= 3} {
      return [list $advance $round]
    }
    set groups [dict create]
    foreach pin $launch {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $groups {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
        -buffer_name sram_launch_delay -net_name sram_launch_delay]
      set_dont_touch $buffer
    }
    estimate_parasitics -placement
  }
}

# SRAM CLOCK GATES ON THE TREE
# Each gate is hung on the nearest tree net that does not clock its SRAM far
# too early, and then moved up that net's branch one level at a time, until
# the SRAM is clocked at least SRAM_EARLY_CLOCK ahead of its launching
# registers at the fast corner. The SRAM's 50 ps input hold is then met by
# the tree and not by buffers. The advance is measured at the SRAM pin, after
# the gate. ICGx1 took about 80 ps to drive an SRAM clock pin, so the gate is
# sized up first.
set block [ord::get_db_block]
set early_needed $::env(SRAM_EARLY_CLOCK)
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set taps [tree_tap_nets]
puts "clk_core tree nets: [llength $taps]"

estimate_parasitics -placement
set tap_times [dict create]
foreach net $taps {
  set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  dict set tap_times $net [clock_rise_arrival $pin fast]
}

# SRAM CLOCK GATES ON BRANCHES OF THEIR OWN
# Where SRAM_GATE_BRANCH is set, each gate stands beside its macro's clock
# pin instead, on the nearest tree net that clocks the SRAM early enough
# through it, and buffers beside the gate delay that branch until the SRAM
# is at most SRAM_BRANCH_SPAN ps past the target. Climbing the tree from a
# late leaf had hung one motion bank's gate on a net next to the root
# (151 ps ahead at FF after routing in compact 1.0), which its address and
# enable paths paid for at SS.
proc place_beside_pin {inst macro gap} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin [[$block findInst $macro] findITerm clk]
  set box [[$block findInst $macro] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - int($gap * $units) - $width}]
  } else {
    set x [expr {[$box xMax] + int($gap * $units)}]
  }
  $inst setLocation $x $pin_y
  $inst setPlacementStatus PLACED
}

# Distance from an instance to the nearest cell on a net
proc net_distance {net inst} {
  lassign [$inst getLocation] x1 y1
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x0 y0
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc sram_advance {macro launch_mean} {
  estimate_parasitics -placement
  expr {$launch_mean - [clock_rise_arrival [get_pins $macro/clk] fast]}
}

set branch_gates [expr {[info exists ::env(SRAM_GATE_BRANCH)] && $::env(SRAM_GATE_BRANCH)}]
if {$branch_gates} {
  set branch_master BUFx4_ASAP7_75t_L
  set branch_span $::env(SRAM_BRANCH_SPAN)
  set branch_cells 0
  foreach entry $::sram_clock_gates {
    lassign $entry gate_name macro
    set gate [$block findInst $gate_name]
    $gate swapMaster $gate_master
    place_beside_pin $gate $macro 2.5
    set gate_clock [$gate findITerm CLK]
    set launch_mean [mean_clock_rise [sram_launch_pins $macro] fast]

    # Source net: of the tree nets early enough through the gate, the latest
    # within SRAM_BRANCH_REACH of it, else within twice and four times that,
    # so that the branch needs the fewest buffers and no gate hangs on a net
    # near the root. The port's own net is never taken. Every candidate is
    # tried before the search gives up, since one grade trial found none
    # among the first 40 for a motion bank.
    set candidates {}
    foreach net $taps {
      set time [dict get $tap_times $net]
      if {$time eq "" || $time > $launch_mean - $early_needed - 15.0 || [llength [$net getBTerms]]} {
        continue
      }
      set reach [net_distance $net $gate]
      set tier [expr {$reach <= $::env(SRAM_BRANCH_REACH) ? 0 : $reach <= 2 * $::env(SRAM_BRANCH_REACH) ? 1 :
        $reach <= 4 * $::env(SRAM_BRANCH_REACH) ? 2 : 3}]
      lappend candidates [list $net $time $reach $tier]
    }
    set ranked {}
    foreach tier {0 1 2 3} {
      lappend ranked {*}[lsort -real -decreasing -index 1 [lsearch -all -inline -index 3 $candidates $tier]]
    }
    set source ""
    foreach candidate $ranked {
      lassign $candidate net time reach
      $gate_clock connect $net
      set advance [sram_advance $macro $launch_mean]
      if {$advance >= $early_needed} {
        set source $net
        break
      }
      $gate_clock disconnect
    }
    if {$source eq ""} {
      error "no tree net clocks $macro $early_needed ps ahead through its gate"
    }

    # Branch buffers beside the gate
    set buffers 0
    lassign [$gate getLocation] gate_x gate_y
    while {$advance > $early_needed + $branch_span && $buffers < 12} {
      set buffer [insert_buffer -buffer_cell $branch_master -load_pins [list [get_pins $gate_name/CLK]] \
        -buffer_name sram_clock_branch -net_name sram_clock_branch]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      $buffer_inst setLocation $gate_x $gate_y
      set_dont_touch $buffer
      set advance [sram_advance $macro $launch_mean]
      incr buffers
      incr branch_cells
      if {$advance < $early_needed} {
        puts [format "%-52s branch buffer %d takes it to %6.1f ps, under the target" $macro $buffers $advance]
        break
      }
    }
    puts [format "%-52s on %-28s %6.1f um  %d branch buffers  early by %6.1f ps" $macro [$source getName] \
      $reach $buffers $advance]
    if {$advance < $early_needed} {
      lassign [delay_launch $macro [get_pins $macro/clk] $early_needed] advance
    }
  }
  puts "SRAM clock branch buffers: $branch_cells"
}

foreach entry [expr {$branch_gates ? {} : $::sram_clock_gates}] {
  lassign $entry gate_name macro
  set gate [$block findInst $gate_name]
  $gate swapMaster $gate_master
  set gate_clock [$gate findITerm CLK]
  set sram_pin [get_pins $macro/clk]

  set launch_mean [mean_clock_rise [sram_launch_pins $macro] fast]
  set nearest ""
  foreach net $taps {
    set time [dict get $tap_times $net]
    if {$time eq "" || $time < $launch_mean - $early_needed - 90.0} {
      continue
    }
    set distance [tap_distance $net $gate]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  set net [lindex $nearest 0]
  set best ""
  set short ""
  while {1} {
    $gate_clock connect $net
    estimate_parasitics -placement
    set advance [expr {$launch_mean - [clock_rise_arrival $sram_pin fast]}]
    puts [format "%-52s on %-28s %6.1f um  early by %6.1f ps" $macro [$net getName] \
      [tap_distance $net $gate] $advance]
    if {$best eq "" || $advance > [lindex $best 1]} {
      set best [list $net $advance]
    }
    if {$advance < $early_needed && ($short eq "" || $advance > [lindex $short 1])} {
      set short [list $net $advance]
    }
    set parent [[[$net getFirstOutput] getInst] findITerm A]
    if {$advance >= $early_needed || [llength [$net getBTerms]] || [[$parent getNet] getBTerms] ne ""} {
      break
    }
    $gate_clock disconnect
    set net [$parent getNet]
    while {$net ni $taps && ![llength [$net getBTerms]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
  }
  # Far from the trunk, the wire up to an earlier net can cost more than the
  # net gains. The gate then stays on the net that gave the largest advance,
  # and the registers that launch into the SRAM are clocked later instead.
  if {$advance < $early_needed} {
    lassign $best net advance
    $gate_clock disconnect
    $gate_clock connect $net
    lassign [delay_launch $macro $sram_pin $early_needed] advance
  }

  # One level up can also jump from just short to far ahead, where the next
  # net lies near the root. The SRAM's address and its gate's enable lose
  # that time from their setup (one motion bank came out 165 ps ahead at FF
  # and 10 ps short at SS), so a net within SRAM_EARLY_CLOSE of the target
  # is taken instead and the launching registers are clocked later.
  if {$advance > $early_needed + $::env(SRAM_EARLY_SPAN) && $short ne "" &&
      [lindex $short 1] >= $early_needed - $::env(SRAM_EARLY_CLOSE)} {
    lassign $short net advance
    $gate_clock disconnect
    $gate_clock connect $net
    lassign [delay_launch $macro $sram_pin $early_needed] advance
  }
  if {$advance < $early_needed} {
    puts "Warning: $macro is clocked only [format %.1f $advance] ps ahead of its registers, on [$net getName]"
  }
}

# CLK_CFG AGAINST CLK_CORE
# The two clocks are in step at their ports, but the tree builder sees no
# relation between them and gave clk_cfg 80 ps of latency against over
# 500 ps for clk_core. Buffers at the root of clk_cfg delay its tree until
# its registers' mean arrival meets clk_core's, taken over both corners.
# They are LVT like the clk_core tree, so that the two scale alike from FF
# to SS. With RVT buffers, clk_cfg came out 90 ps late at SS after routing
# while it met clk_core at FF.
estimate_parasitics -placement
set core_pins [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
set cfg_pins [all_registers -rise_clock clk_cfg -edge_triggered -clock_pins]
set core_mean [dict create]
foreach scene {slow fast} {
  dict set core_mean $scene [mean_clock_rise $core_pins $scene]
}
set root [[$block findBTerm clk_cfg] getNet]
set delays 0
while {1} {
  set gap 0.0
  foreach scene {slow fast} {
    set cfg_mean [mean_clock_rise $cfg_pins $scene clk_cfg]
    set gap [expr {$gap + ([dict get $core_mean $scene] - $cfg_mean) / 2.0}]
  }
  puts [format "clk_cfg delay buffers %d, clk_core ahead by %.1f ps" $delays $gap]
  if {$gap < 15.0 || $delays >= 40} {
    break
  }
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$root getName]] \
    -buffer_name clk_cfg_delay_$delays -net_name clk_cfg_delay_$delays]
  set_dont_touch $buffer
  incr delays
  estimate_parasitics -placement
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)

# REPAIR
estimate_parasitics -placement
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

# SRAM CLOCKS AFTER THE REPAIR
# Resizing and detailed placement move the gates and the launching
# registers, and one SRAM lost 17 ps of its advance in the repair. An SRAM
# that falls short again gets its launching registers clocked later, and
# hold is repaired once more.
set delayed 0
foreach entry $::sram_clock_gates {
  lassign $entry gate_name macro
  lassign [delay_launch $macro [get_pins $macro/clk] $early_needed] advance levels
  incr delayed $levels
}
if {$delayed} {
  estimate_parasitics -placement
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  estimate_parasitics -placement
}
