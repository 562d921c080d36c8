# REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired on the routed design at both corners. The
# command extracts, repairs, routes the changed nets again and takes back a
# round that loses.
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
