# PERIOD
# clk_core's period in ps: the specified block's 678, or a speed grade's from
# CLK_CORE_PERIOD, a Tcl variable that sign-off sets from its mode's vars or
# an environment variable that the grade's layout settings export. Every
# constraint derived from the period follows it.
if {[info exists ::CLK_CORE_PERIOD]} {
  set clk_core_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
  set clk_core_period $::env(CLK_CORE_PERIOD)
} else {
  set clk_core_period 678
}

# CLOCKS
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PIN SKEW
# The SoC may bring the two clock pins up to 20 ps apart either way
# (doc/specification.rst, Pin skew). Paths between the domains carry that skew
# on top of the uncertainty, in both directions and at every corner.
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  set_clock_uncertainty -setup 40 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 28 -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROL
# scan_en is low in functional operation, so the clock gates follow their enables and the scan flops load D.
# The layout flow sets scan_en_free and leaves the port free, so that its repair also sees the shift paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a single typical view, so their arcs get 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# CLK_CORE: MOTION FIELD
set_input_delay {*}$core -max 305 [get_ports mv_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports mv_* -filter "direction == input"]
set_output_delay {*}$core -max 305 [get_ports mv_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports mv_* -filter "direction == output"]

# CLK_CORE: DETECTIONS
set_input_delay {*}$core -max 270 [get_ports det_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports det_* -filter "direction == input"]
set_output_delay {*}$core -max 270 [get_ports det_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports det_* -filter "direction == output"]

# CLK_CORE: FEATURES
set_input_delay {*}$core -max 270 [get_ports feat_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports feat_* -filter "direction == input"]
set_output_delay {*}$core -max 270 [get_ports feat_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports feat_* -filter "direction == output"]

# CLK_CORE: ROI OUTPUT
set_input_delay {*}$core -max 270 [get_ports roi_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports roi_* -filter "direction == input"]
set_output_delay {*}$core -max 270 [get_ports roi_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports roi_* -filter "direction == output"]

# CLK_CORE: INFERENCE REQUEST
set_output_delay {*}$core -max 370 [get_ports infer_req]
set_output_delay {*}$core -min 0 [get_ports infer_req]

# CLK_CORE: SCAN PORTS
# The chains carry no data in functional operation. Their end registers are still clocked,
# so the ports keep half a period outside the block instead of a false path.
set scan_budget [expr {$clk_core_period / 2.0}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# CLK_CFG: CONFIGURATION
set_input_delay {*}$cfg -max 745 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$cfg -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$cfg -max 745 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$cfg -min 0 [get_ports cfg_* -filter "direction == output"]

# RESET
# rst_n is asynchronous and reaches only the first synchronizer stage. Its wire is bounded to one
# clk_core period, so that reset entry and exit keep the six-edge latency of the interface.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
