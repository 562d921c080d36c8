# ONE CORNER, ONE MODE
# As sign-off does, each corner and mode is timed in a session of its own,
# with the extracted parasitics read before the constraints, so that the
# port budgets count from this layout's mean clock arrival at this corner.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
