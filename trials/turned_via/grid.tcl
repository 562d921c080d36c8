# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 STRAPS BETWEEN THE PIN EXITS
# The M5 straps cross the channels, where the M5 track over each bank pin
# carries that pin's exit. Each pair is put about every 5.4 um, in the
# nearest gap of 1 um or more between the pins of all banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set pin_xs [lsort -integer -unique [concat [$core xMin] $pin_xs [$core xMax]]]
set gaps {}
foreach left [lrange $pin_xs 0 end-1] right [lrange $pin_xs 1 end] {
  if {$right - $left >= $dbu} {
    lappend gaps [expr {($left + $right) / 2}]
  }
}
set pair_half [expr {round(0.156 * $dbu)}]
set last_strap 0
for {set target [expr {[$core xMin] + round(2.7 * $dbu)}]} {$target < [$core xMax] - 2 * $pair_half} \
    {set target [expr {$target + round(5.4 * $dbu)}]} {
  set best {}
  foreach gap $gaps {
    if {$best eq {} || abs($gap - $target) < abs($best - $target)} {
      set best $gap
    }
  }
  if {$best eq $last_strap} {
    continue
  }
  set last_strap $best
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -number_of_straps 1 \
    -offset [format %.3f [expr {($best - $pair_half - [$core xMin]) / double($dbu)}]]
}

# BANK GRIDS
# Turned, the banks' M4 supply pins run north to south, beside the M5
# straps, so the core's M6 straps cross them and the vias stack from M4 to
# M6. A bank grid of connections alone lets the core's straps pass over it.
define_pdn_grid -name bank -voltage_domains CORE -macro -default \
  -orient {R90 R270} -halo {1 1 1 1}
add_pdn_connect -grid bank -layers {M4 M6}
