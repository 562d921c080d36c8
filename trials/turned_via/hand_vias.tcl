# HAND-PLACED EXITS
# Puts the turned-pin via on every signal pin of the lower bank pair, with a
# short M5 wire into the channel, and has the router's checker judge them.
read_db $::env(VIA_HAND_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set wire_length [expr {round(0.3 * [$block getDbUnitsPerMicron])}]

set pair_box {}
set placed 0
foreach name {{g_bank[0].u_sram.u_macro} {g_bank[1].u_sram.u_macro}} {
  set inst [$block findInst $name]
  switch [$inst getOrient] {
    R270 { set via [$tech findVia TURNED_PIN_NORTH]; set step $wire_length }
    R90  { set via [$tech findVia TURNED_PIN_SOUTH]; set step [expr {-$wire_length}] }
    default { error "bank $name is not turned" }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
    } else {
      set encoder [odb::dbWireEncoder]
      $encoder append $wire
    }
    $encoder newPath $m4 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
    $encoder addPoint $x [expr {$y + $step}]
    $encoder end
    incr placed
  }
  set box [$inst getBBox]
  lappend pair_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "turned-pin vias placed by hand: $placed"

# CHECK OVER THE PAIR
set xs [lsort -integer [list [lindex $pair_box 0] [lindex $pair_box 2] [lindex $pair_box 4] [lindex $pair_box 6]]]
set ys [lsort -integer [list [lindex $pair_box 1] [lindex $pair_box 3] [lindex $pair_box 5] [lindex $pair_box 7]]]
set report $::env(VIA_HAND_REPORT)
drt::check_drc -output_file $report -box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]

set counts [dict create]
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (.+)$} $line -> kind]} {
    continue
  }
  if {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr counts "$kind $layer"
  }
}
close $file
dict for {key count} $counts {
  puts [format "%-32s %5d" $key $count]
}
write_def $::env(VIA_HAND_DEF)
