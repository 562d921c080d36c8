# SCAN FLOP SWAP
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The reset synchronizer's first stage stays a plain flop outside every chain.
# Its output may be metastable, so it must drive the second stage and nothing else.
set first_stage_pattern {*reset_sync.first_stage*}

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN?x[1-4]_ASAP7_75t_} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}

set swapped 0
set inverters 0
set kept {}
foreach flop $flops {
  set name [$flop getName]
  if {[string match $first_stage_pattern [string map {\\ {}} $name]]} {
    lappend kept $name
    continue
  }
  regexp {^DFFHQ(N?)x([1-4])_(ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> has_qn size flavour
  set clock_net [[$flop findITerm CLK] getNet]
  set data_net [[$flop findITerm D] getNet]
  set output_net [[$flop findITerm [expr {$has_qn eq "N" ? "QN" : "Q"}]] getNet]
  set location [$flop getLocation]
  set orient [$flop getOrient]
  set status [$flop getPlacementStatus]
  odb::dbInst_destroy $flop

  # The kit has no scan flop with the same ports, so the plain flop is
  # rebuilt under its own name
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_$flavour] $name]
  $scan setLocation {*}$location
  $scan setOrient $orient
  $scan setPlacementStatus $status
  [$scan findITerm CLK] connect $clock_net
  [$scan findITerm D] connect $data_net
  [$scan findITerm SE] connect $scan_enable

  # SI follows D until the chains are stitched, so the flop loads D in either mode
  [$scan findITerm SI] connect $data_net

  # DFFHQx4 drives Q, the scan flop only QN, so an inverter restores Q
  if {$has_qn eq "N"} {
    if {$output_net ne "NULL"} {
      [$scan findITerm QN] connect $output_net
    }
  } elseif {$output_net ne "NULL"} {
    set inverted_net [odb::dbNet_create $block scan_q_inverted_$inverters]
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_$flavour] scan_q_inverter_$inverters]
    $inverter setLocation {*}$location
    $inverter setPlacementStatus $status
    [$scan findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverters
  }
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low. Each
# one on a constant goes to scan_en, so every gated flop shifts.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    puts "Warning: clock gate [$inst getName] has its test enable on [$net getName], left as it is"
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr gates
}

# SCAN OUTPUT BUFFERS
# Synthesis gives each scan_out port a buffer of its own on the tie net. They
# are kept from the buffer removal ahead of global placement, so that the
# stitch always finds one to put the end of its chain through.
set port_buffers 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [llength [$net getITerms]] != 1} {
    error "[$port getName] has no buffer of its own"
  }
  [$driver getInst] setDoNotTouch 1
  incr port_buffers
}

# REPORT
puts "Scan insertion: $swapped flops rebuilt as scan flops, $inverters output inverters added"
puts "Scan insertion: $port_buffers scan_out buffers kept for the stitch"
puts "Scan insertion: $gates clock gate test enables moved to scan_en"
foreach name $kept {
  puts "Scan insertion: $name kept out of the chains"
}
foreach name $others {
  puts "Warning: $name has no scan twin here and stays out of the chains"
}
