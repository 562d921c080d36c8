# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 straps down to the rails, and the mesh on M8 and M9 with
# the block's supply pins on M9. Signals keep M1 to M7. With the via stacks
# cut to seven rows below, M5 at 10.8 um and M8 at 21.6 um dropped 3.96% at
# sign-off against 3%, so both pitches are halved. An outline may set the
# M5, M8 and M9 pitches and the M8 width (PDN_M5_PITCH, PDN_M8_PITCH,
# PDN_M8_WIDTH, PDN_M9_PITCH).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH)] ? $::env(PDN_M5_PITCH) : 5.4}]
set m9_pitch [expr {[info exists ::env(PDN_M9_PITCH)] ? $::env(PDN_M9_PITCH) : 43.2}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
set m8_pitch [expr {[info exists ::env(PDN_M8_PITCH)] ? $::env(PDN_M8_PITCH) : 10.8}]
set m8_width [expr {[info exists ::env(PDN_M8_WIDTH)] ? $::env(PDN_M8_WIDTH) : 1.6}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset 10.8

# CHANNEL STRAPS
# A channel between two macros that is too narrow to hold a regular M5 pair
# whatever its phase (one pitch and a pair's width, inside the 1 um macro
# halos) gets its own VDD and VSS pair, centred between the macros found in
# the database. Wider channels are fed by the regular straps alone, unless
# an outline sets PDN_CHANNEL_STRAPS_UP_TO, the widest channel (um) that
# gets its own pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set widest_channel [expr {round((5.4 + 0.312 + 2 * 1.0) * $dbu)}]
if {[info exists ::env(PDN_CHANNEL_STRAPS_UP_TO)]} {
  set widest_channel [expr {round($::env(PDN_CHANNEL_STRAPS_UP_TO) * $dbu)}]
}
set strap_centers {}
foreach west $macro_boxes {
  lassign $west west_left west_bottom west_right west_top
  set nearest {}
  foreach east $macro_boxes {
    lassign $east east_left east_bottom east_right east_top
    if {$east_left >= $west_right && $east_bottom < $west_top && $east_top > $west_bottom
        && ($nearest eq {} || $east_left < $nearest)} {
      set nearest $east_left
    }
  }
  if {$nearest ne {} && $nearest - $west_right < $widest_channel} {
    set center [expr {($west_right + $nearest) / 2.0 / $dbu}]

    # Stacked macros share their channels
    if {[llength [lmap done $strap_centers {expr {abs($done - $center) < 1.0 ? 1 : [continue]}}]]} {
      continue
    }
    lappend strap_centers $center
    set offset [expr {$center - $core_left / double($dbu) - 0.156}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 21.6 \
      -offset [format %.3f $offset] -number_of_straps 1
    puts [format "channel strap pair at x %.3f um" $center]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# A stack from M5 to M8 puts an M6 pad as tall as the M8 strap is wide, and
# the deck allows 640 nm of vertical M6 (M6.W.2); its M7 pad must also
# enclose every V7 (V7.M7.EN.1). Seven rows of cuts keep the M6 pad at
# 522 nm and give V6 and V7 the same rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAM supply pins run east to west on M4, so M5 straps cross them and
# climb to the M8 mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
