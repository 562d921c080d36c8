# PORT REGISTERS NEAR THE MEAN CLOCK ARRIVAL
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival at each corner. On the 4:1 outline, routing took
# feature intake registers that the tree had left within 22 ps of the mean
# to 46 ps, whole leaves of them. A leaf whose port registers stand later
# than the aim is hung on an earlier net of its tree near its buffer. A
# port register left outside the aim moves to the clock net of nearby
# registers on the same clock source that stand nearest the mean, at most
# four to a net, and a leaf whose port registers all stand early gets a
# buffer ahead of its loads where PORT_CLOCK_DELAY_CELL is set. Nets count
# as the same clock only with the same source and phase. The caller routes
# the changed nets and times them again.
source [file join [file dirname [info script]] clock_arrival.tcl]

# Instance or port at the head of the buffers and inverters above a net, and
# whether an odd number of inverters stands between: {name inverted}
proc clock_source {net} {
  set source $net
  set inverted 0
  while {![llength [$source getBTerms]]} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list [$inst getName] $inverted]
    }
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    set source [[$inst findITerm A] getNet]
  }
  return [list [[lindex [$source getBTerms] 0] getName] $inverted]
}

# Registers on the paths of clk_core's data ports, scan ports left out
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk_|rst_n|scan_)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
  # Where PORT_CLOCK_CROSSINGS is set, the registers that launch into
  # clk_cfg's registers or take their data count too
  if {[info exists ::env(PORT_CLOCK_CROSSINGS)] && $::env(PORT_CLOCK_CROSSINGS)} {
    set data [all_registers -rise_clock clk_cfg -edge_triggered -data_pins]
    set outputs [all_registers -rise_clock clk_cfg -edge_triggered -output_pins]
    if {![llength $data] || ![llength $outputs]} {
      error "port clock: no clk_cfg registers found"
    }
    lappend ends {*}[get_fanin -to $data -startpoints_only -flat]
    lappend ends {*}[get_fanout -from $outputs -endpoints_only -flat]
  }
  set names {}
  foreach pin $ends {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [get_name [$inst liberty_cell]]]} {
      dict set names [get_full_name $inst] 1
    }
  }
  return [dict keys $names]
}

# Offset from the mean arrival of every register's clock pin, the worst of
# both corners: {name offset}
proc register_offsets {} {
  set pins {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  set means {}
  foreach scene {slow fast} {
    dict set means $scene [mean_clock_rise $pins $scene]
  }
  set offsets {}
  foreach pin $pins {
    set worst 0.0
    foreach scene {slow fast} {
      set time [clock_rise_arrival $pin $scene]
      if {$time eq ""} {
        set worst ""
        break
      }
      set off [expr {$time - [dict get $means $scene]}]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
    }
    if {$worst ne ""} {
      dict set offsets [get_full_name [$pin instance]] $worst
    }
  }
  return $offsets
}

# Time at which a net's rising clock edge leaves its driver, midway between
# early and late at the slow corner
proc net_clock_time {net} {
  set driver [$net getFirstOutput]
  clock_rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow
}

# A leaf net whose port registers all stand late is hung, by its buffer, on
# an earlier net of the same clock source near the buffer, so that the
# latest of them comes to half the aim. Returns the registers on leaves that
# moved.
proc port_leaf_moves {offsets ports aim reach} {
  set block [ord::get_db_block]
  set leaves {}
  foreach name $ports {
    if {![dict exists $offsets $name]} {
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $name
  }
  set taps [tree_nets]
  set times {}
  set done {}
  dict for {leaf names} $leaves {
    set offs [lmap name $names {dict get $offsets $name}]
    set late [tcl::mathfunc::max {*}$offs]
    set early [tcl::mathfunc::min {*}$offs]
    set net [$block findNet $leaf]

    # A leaf whose port registers all stand early gets a buffer ahead of
    # its loads, where the latest of them keeps half the aim after it
    if {$early < -$aim && $late < -$aim / 2.0 && [info exists ::env(PORT_CLOCK_DELAY_CELL)]} {
      set buffer [insert_buffer -buffer_cell $::env(PORT_CLOCK_DELAY_CELL) -net [get_nets $leaf] \
        -buffer_name port_clock_delay -net_name port_clock_delay]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      [$block findInst [get_full_name $buffer]] setLocation $x $y
      puts [format "port clock: leaf %s %+.1f to %+.1f ps, delayed by a buffer" $leaf $early $late]
      lappend done {*}$names
      continue
    }
    if {$late <= $aim || $early - ($late - $aim / 2.0) < -$aim} {
      continue
    }
    set buffer [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
      continue
    }
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set source [clock_source $parent]
    set want [expr {[net_clock_time $parent] - ($late - $aim / 2.0)}]
    set best ""
    foreach tap $taps {
      if {$tap eq $parent || $tap eq $net || [tap_distance $tap $buffer] > $reach} {
        continue
      }
      if {![dict exists $times $tap]} {
        dict set times $tap [net_clock_time $tap]
      }
      set time [dict get $times $tap]
      if {$time eq "" || $time > $want + $aim / 4.0 || [clock_source $tap] ne $source} {
        continue
      }
      if {$best eq "" || abs($time - $want) < abs([lindex $best 1] - $want)} {
        set best [list $tap $time]
      }
    }
    if {$best eq ""} {
      puts [format "port clock: leaf %s %+.1f ps, no earlier net within %.0f um" $leaf $late $reach]
      continue
    }
    $input disconnect
    $input connect [lindex $best 0]
    puts [format "port clock: leaf %s %+.1f to %+.1f ps, on %s" $leaf $early $late [[lindex $best 0] getName]]
    lappend done {*}$names
  }
  return $done
}

# Nets of the clock trees that buffers or inverters drive, gated ones included
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" &&
        [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc port_clock_moves {aim reach} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set offsets [register_offsets]
  set grid {}
  dict for {name off} $offsets {
    lassign [[$block findInst $name] getLocation] x y
    dict lappend grid "[expr {int($x / $units / 10)}] [expr {int($y / $units / 10)}]" $name
  }
  set ports [port_registers]
  set on_leaves [port_leaf_moves $offsets $ports $aim $reach]

  set moved 0
  set sources {}
  set added {}
  foreach name $ports {
    if {![dict exists $offsets $name] || abs([dict get $offsets $name]) <= $aim || $name in $on_leaves} {
      continue
    }
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {![dict exists $sources [$net getName]]} {
      dict set sources [$net getName] [clock_source $net]
    }
    set source [dict get $sources [$net getName]]
    lassign [$inst getLocation] x y
    set cx [expr {int($x / $units / 10)}]
    set cy [expr {int($y / $units / 10)}]
    set span [expr {int(ceil($reach / 10.0))}]
    set best ""
    for {set i [expr {$cx - $span}]} {$i <= $cx + $span} {incr i} {
      for {set j [expr {$cy - $span}]} {$j <= $cy + $span} {incr j} {
        if {![dict exists $grid "$i $j"]} {
          continue
        }
        foreach other [dict get $grid "$i $j"] {
          set off [dict get $offsets $other]
          if {abs($off) > $aim / 2.0 || [lsearch -exact $ports $other] >= 0} {
            continue
          }
          set other_inst [$block findInst $other]
          lassign [$other_inst getLocation] ox oy
          if {(abs($ox - $x) + abs($oy - $y)) / $units > $reach} {
            continue
          }
          set other_net [[$other_inst findITerm CLK] getNet]
          if {$other_net eq $net || ([dict exists $added $other_net] && [dict get $added $other_net] >= 4)} {
            continue
          }
          if {![dict exists $sources [$other_net getName]]} {
            dict set sources [$other_net getName] [clock_source $other_net]
          }
          if {[dict get $sources [$other_net getName]] ne $source} {
            continue
          }
          if {$best eq "" || abs($off) < abs([lindex $best 1])} {
            set best [list $other_net $off $other]
          }
        }
      }
    }
    if {$best eq ""} {
      puts [format "port clock: %s %+.1f ps, no net within %.0f um" $name [dict get $offsets $name] $reach]
      continue
    }
    $clock disconnect
    $clock connect [lindex $best 0]
    dict incr added [lindex $best 0]
    puts [format "port clock: %s %+.1f ps, to %s beside %s (%+.1f ps)" $name [dict get $offsets $name] \
      [[lindex $best 0] getName] [lindex $best 2] [lindex $best 1]]
    incr moved
  }
  puts "port clock: [llength $ports] port registers, [llength $on_leaves] on leaves hung earlier, $moved moved alone"
  return $moved
}
