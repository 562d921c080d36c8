# GRID CHECK
# Every strap, rail and macro supply pin must join its net's grid before any
# cell is placed. A fault stops the flow.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}
