read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fillers and decaps have no signal pins and are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $physical $name] >= 0} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}

# PLACED NETLIST
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# COPY WITHOUT SCAN OUTPUTS
# The RTL ties scan_out low, so the equivalence check compares a copy without
# those ports. Their nets stay, driven by the last flop of each chain.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST_FILE)
