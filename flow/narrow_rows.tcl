# NARROW ROWS
# Row pieces narrower than NARROW_ROW_WIDTH (um) are removed with their taps.
# Between two macros a pair gap apart, the halos leave 2 um of rows, where a
# cell lies beyond the reach of any spare group, in the gaps where the
# global router overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set narrowest [expr {round($::env(NARROW_ROW_WIDTH) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $narrowest} {
    continue
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$cell yMin] != [$box yMin] ||
        [$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax]} {
      continue
    }
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      error "narrow rows: [$inst getName] stands in a row to be removed"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbRow_destroy $row
  incr removed
}
puts "narrow rows: $removed rows under [expr {double($narrowest) / $dbu}] um removed"
