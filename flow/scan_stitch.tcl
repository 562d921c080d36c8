# PROCEDURES
# The flow sources this file inside a proc, so the procs below take the block
# from ord::get_db_block rather than from a caller's variable.

proc scan_clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName][expr {$inverted ? "~" : ""}]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set inverted [expr {$inverted ^ [string match *INV* $master]}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unconnected
}

proc scan_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [expr {[$iterm getIoType] eq "INPUT"}]
  }
  foreach bterm [$net getBTerms] {
    incr count [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $count
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A new cell inside a fence joins the fence's group, or the detailed placer
# moves it out of the region.
proc scan_join_region {inst x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set group [lindex [$region getGroups] 0]
        if {$group ne ""} {
          $group addInst $inst
        }
        return
      }
    }
  }
}

proc scan_place {inst x y} {
  set box [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$box yMin]), [$box yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  scan_join_region $inst $x $y
}

# Split loads {iterm x y} at the median of their wider spread until each part
# has at most limit loads
proc scan_clusters {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_clusters [lrange $sorted 0 $half-1] $limit] \
    [scan_clusters [lrange $sorted $half end] $limit]
}

# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [scan_center $inst] x y
    lappend flops [list $inst $x $y [scan_clock_source [$inst findITerm CLK]]]
  }
}
set flop_count [llength $flops]
if {$chain_count == 0 || $flop_count < $chain_count} {
  error "scan stitch: $chain_count scan_in ports and $flop_count scan flops"
}

# CHAIN ORDER
# Chains take equal shares of the flops sorted by height, so each chain owns a
# stripe across the die. Its scan_in pin's height picks the stripe.
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend ports [list $chain [expr {([$pin yMin] + [$pin yMax]) / 2}] [expr {([$pin xMin] + [$pin xMax]) / 2}]]
}
set ports [lsort -integer -index 1 $ports]
set core [$block getCoreArea]
set core_center [expr {([$core xMin] + [$core xMax]) / 2}]

set flops [lsort -integer -index 2 $flops]
set orders {}
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set first [expr {$stripe * $flop_count / $chain_count}]
  set last [expr {($stripe + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  lassign [lindex $ports $stripe] chain pin_y pin_x

  # The chain runs away from its pins along the lower half of the stripe and
  # back along the upper half. Within each pass the flops of one clock come
  # together, so a chain changes clock at most twice. The scan ports are timed
  # on clk_core, so clk_core flops lead the outward pass and close the return
  # pass, and no port path crosses between the domains.
  set half [expr {([llength $members] + 1) / 2}]
  set passes [list [lrange $members 0 $half-1] [lrange $members $half end]]
  set outward [expr {$pin_x <= $core_center ? "-increasing" : "-decreasing"}]
  set order {}
  foreach pass $passes direction [list $outward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]] \
      port_clock_at {0 end} {
    set sum [dict create]
    set count [dict create]
    foreach flop $pass {
      dict incr sum [lindex $flop 3] [lindex $flop 1]
      dict incr count [lindex $flop 3]
    }
    set clocks [lsort -real -index 1 $direction [lmap clock [dict keys $count] {
      list $clock [expr {double([dict get $sum $clock]) / [dict get $count $clock]}]
    }]]
    set core_group [lsearch -exact -index 0 $clocks clk_core]
    if {$core_group >= 0} {
      set entry [lindex $clocks $core_group]
      set clocks [linsert [lreplace $clocks $core_group $core_group] $port_clock_at $entry]
    }
    foreach clock $clocks {
      set group [lmap flop $pass {expr {[lindex $flop 3] eq [lindex $clock 0] ? $flop : [continue]}}]
      lappend order {*}[lsort -integer -index 1 $direction $group]
    }
  }
  dict set orders $chain $order
}

# STITCH
# SDFH has only QN, so every flop inverts the chain. Where the clock changes, a
# lockup latch on the launching flop's clock holds the bit through the high
# phase, so skew between the two trees cannot let the next flop take the new bit.
set lockups 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $orders $chain]

  # scan_in, past any port buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  while {[scan_load_count $net] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      break
    }
    set net [scan_output_net $buffer Y scan_in_buffered_$chain]
  }

  set previous ""
  set chain_lockups 0
  foreach flop $order {
    lassign $flop inst x y clock
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y previous_clock
      set net [scan_output_net $previous_inst QN scan_output_[$previous_inst getId]]
      if {$clock ne $previous_clock} {
        set flavour [lindex [regexp -inline {_ASAP7_75t_\w+$} [[$previous_inst getMaster] getName]] 0]
        set lockup [odb::dbInst_create $block [$db findMaster DLLx1$flavour] scan_lockup_${chain}_$chain_lockups]
        scan_place $lockup [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]
        [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$lockup findITerm D] connect $net
        set net [odb::dbNet_create $block scan_lockup_${chain}_${chain_lockups}_q]
        [$lockup findITerm Q] connect $net
        incr chain_lockups
      }
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set previous $flop
  }
  incr lockups $chain_lockups

  # scan_out, through the buffer that synthesis gave the port and any port
  # buffer placed after it. The kept buffer leaves its tie net here and stays
  # fixed, so that no repair removes it.
  set last_inst [lindex $previous 0]
  set net [scan_output_net $last_inst QN "scan_chain_${chain}_end"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$scan_out getNet] getFirstOutput]
  while {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]
         && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch]} {
    error "scan_out\[$chain\] has lost the buffer kept for it"
  }
  set port_buffer [$driver getInst]
  set sink [$port_buffer findITerm A]
  $port_buffer setDoNotTouch 0
  $sink disconnect
  $sink connect $net
  $port_buffer setDoNotTouch 1

  lappend report [list $chain [llength $order] $chain_lockups [[lindex $order 0 0] getName] [$last_inst getName]]
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Each net that feeds more than
# 32 of their SE pins gets levels of buffers at the centers of clusters of at
# most 32 loads. A net that placement has buffered already is left alone.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict set enable_nets $net 1
    }
  }
}
set buffers 0
foreach trunk [dict keys $enable_nets] {
  set loads {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [scan_center [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  while {[llength $loads] > 32} {
    set next {}
    foreach cluster [scan_clusters $loads 32] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
      set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$buffers]
      set net [odb::dbNet_create $block scan_enable_$buffers]
      scan_place $buffer $x $y
      foreach load $cluster {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $trunk
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set loads $next
  }
}

# REPORT
set lengths [lmap row $report {lindex $row 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set lines [list "chain length lockups first last"]
foreach row $report {
  lappend lines [join $row " "]
}
lappend lines "$chain_count chains, $flop_count scan flops, lengths $shortest to $longest, $lockups lockup latches, $buffers scan_en buffers"
if {[info exists ::env(REPORTS_DIR)]} {
  set stream [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $stream [join $lines \n]
  close $stream
}
puts [join $lines \n]
