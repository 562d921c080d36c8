# CLOCK WIRES
# The platform gives clock wires 51 ohm/um, a lower layer's value. The tree is
# routed on M4 and above, so it is estimated with M5's values.
set_wire_rc -clock -layer M5

# ROUTER SETTINGS
# Settings of the router's own, kept with the tool scripts
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
  source $::env(ROUTER_SETTINGS_TCL)
}

# SPARE CELLS
# The spare groups are legalized by now. The repairs after the tree may move
# a placed cell far to make room, and one run took a spare gate 56 um from
# its group, so every spare cell is held where it stands.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# SRAM CLOCK GATES
# The tree builder would balance each SRAM's clock gate as a register and
# clock the SRAM one gate later than its registers. The gates come off the
# clock before the tree is built, and the step after the tree hangs each one
# on an earlier net of the register tree.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend ::sram_clock_gates [list [$gate getName] [$inst getName]]
  $gate_clock disconnect
}
puts "SRAM clock gates off the tree: [llength $::sram_clock_gates]"
