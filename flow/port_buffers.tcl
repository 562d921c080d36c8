# PORT BUFFERS AT THEIR PINS
# Global placement leaves some port buffers tens of microns inside the core,
# and the wire between pin and buffer then loads the driver outside the
# block. A timing model lumps that wire into the pin's capacitance, which put
# the mv_ setup of the model 2 to 4 ps off the block. Each buffer that serves
# one port alone is moved next to its pin, and detailed placement legalizes
# it. Where PORT_INPUT_BUFFER is set, each input's buffer also becomes that
# cell. A BUFx2 at a pin drove the 17 fF run to its registers with a 105 ps
# slew. The repairs later take most of these buffers back, but the placement
# is made with them, and grade layouts without them came out up to 27 ps
# worse on the input paths at global route.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set resized 0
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
  if {[info exists ::env(PORT_INPUT_BUFFER)] && [$port getIoType] eq "INPUT"} {
    $buffer swapMaster [[ord::get_db] findMaster $::env(PORT_INPUT_BUFFER)]
    incr resized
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
if {$resized} {
  puts "Port buffers: $moved moved next to their pins, $resized inputs given $::env(PORT_INPUT_BUFFER)"
} else {
  puts "Port buffers: $moved moved next to their pins"
}
