# The router's repair also buffers nets against crosstalk, which no limit of
# this design asks for, so that is turned off from the clock tree on.
set_signoff_parts -noise_cures 0

# Where REPAIR_CLOSE_REACHABLE is set (the 1.6 GHz grade), setup repair goes
# on closing the ends within reach when the worst end stays missed. After
# the tree, one port path that the constraints of that stage read 64 ps
# short stopped the repair, and the lanes were left 41 ps short.
if {[info exists ::env(REPAIR_CLOSE_REACHABLE)] && $::env(REPAIR_CLOSE_REACHABLE)} {
  set_opt_config -close_reachable 1
}
