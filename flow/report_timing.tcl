source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}

# AREA
report_design_area
