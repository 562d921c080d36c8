# PORT BUFFERS AT THEIR PINS
# Global placement leaves some port buffers tens of microns inside the core,
# and the wire between pin and buffer then loads the driver outside the
# block. A timing model lumps that wire into the pin's capacitance, which put
# the mv_ setup of the model 2 to 4 ps off the block. Each buffer that serves
# one port alone is moved next to its pin, and detailed placement legalizes
# it.
# The repairs may still remove a port's buffer and hang hold buffers on the
# port's net far from the pin. Inputs whose names match PORT_BUFFERS_KEPT
# keep their buffer and port net dont_touch, so that the repairs work behind
# the buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  if {[info exists ::env(PORT_BUFFERS_KEPT)] && [$port getIoType] eq "INPUT"
      && [string match $::env(PORT_BUFFERS_KEPT) [$port getName]]} {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
  }
  set pin [$port getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  incr moved
}
puts "Port buffers: $moved moved next to their pins"
if {$kept} {
  puts "Port buffers: $kept input buffers and their port nets kept from the repairs"
}
