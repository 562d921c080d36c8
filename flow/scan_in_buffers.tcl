# SCAN_IN PIN BUFFERS
# Each scan_in pin gets a buffer of the given cell beside it, and the buffer
# and the port's net are dont_touch, so that the repairs hang their hold
# buffers behind it. A timing model lumps the wire from a pin to its first
# cell into the pin's capacitance. Where each scan_in pin drove a long wire
# to its first cell, the models' scan port setup stood 1.85 ps (SS) and
# 2.19 ps (FF) off the block on the 1.6 GHz grade's outline (37 to 90 um to
# the first hold buffer), and 2.04 ps (FF) on the 4:1 outline (the driving
# cell 2.13 ps slower into the lumped load at scan_in[7]). Returns the
# number of buffers. The caller legalizes them:
# global_route_pre.tcl by a detailed placement, the routed ECO stage in an
# edit session that places only the new cells and routes only the changed
# nets (tools/routed_repair.tcl).
proc scan_in_buffers {cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set added 0
  for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [get_nets -of_objects [get_ports [$port getName]]]
    set buffer [insert_buffer -buffer_cell $cell -net $net \
      -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain]
    set inst [$block findInst [get_full_name $buffer]]
    set master [$inst getMaster]
    set pin [$port getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set_dont_touch $buffer
    set_dont_touch $net
    incr added
  }
  return $added
}
