lassign $argv lanes out_dir threads
if {$lanes eq ""} { set lanes 16 }
if {$out_dir eq ""} { set out_dir build/synth }
if {$threads eq ""} { set threads 4 }
set_thread_count $threads

# LIBRARIES
# Slow corner, RVT first for the time unit, then LVT. SLVT stays out: gatesyn bars
# cells for the whole design and can't confine a threshold to roi_lane.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_libs [list \
  $lib_dir/fakeram7_2048x39.lib \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram7_256x256.lib \
  $lib_dir/fakeram7_64x256.lib]
read_liberty $cell_libs
read_liberty $sram_libs

# Flops without a scan twin, scan flops (swapped in after the floorplan),
# and the fractional drives that the platform bars for pin access
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# WIRES
set platform $env(FLOW_HOME)/platforms/asap7
read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram7_2048x39.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_256x256.lef \
  $platform/lef/fakeram7_64x256.lef]
flow_source $platform/setRC.tcl

# DESIGN
set rtl_files {
  rtl/clock_gate.sv
  rtl/reset_sync.sv
  rtl/sram_2048x39.sv
  rtl/sram_256x128.sv
  rtl/sram_256x256.sv
  rtl/sram_64x256.sv
  rtl/cfg_regs.sv
  rtl/scheduler.sv
  rtl/motion_acc.sv
  rtl/track_table.sv
  rtl/box_prop.sv
  rtl/feature_store.sv
  rtl/roi_sampler.sv
  rtl/roi_lane.sv
  rtl/roi_out.sv
  rtl/kingklip_roi.sv
}
read_rtl -top kingklip_roi -parameter LANES=$lanes -ignore_assertions {*}$rtl_files

# REGISTERS
# Every register keeps its name and its own flop, so the lane slices can be
# placed by name and no register serves two lanes.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# CLOCK GATES
# LVT like the tree's buffers, so that gated and free branches scale alike
# from FF to SS. With RVT gates, free port registers came out 64 ps early at
# SS and 56 ps late at FF against the gated majority.
# A gate's clock pin loads the tree like four or five register clock pins,
# and ICGx1 left to itself took seven registers, each gate with a buffer of
# the tree behind it. ICGx2 with up to 16 registers drives them itself and
# took the tree from 15.2 to 9.9 mW (runs/power_recovery.rst).
set_clock_gating -cells ICGx2_ASAP7_75t_L -max_bits 16

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival. gatesyn adds
# its own clock tree estimate to delays on a real clock, so for synthesis
# at_mean_arrival gives a virtual clock of the same period instead.
# The period is the specified block's 678 ps, or a speed grade's from
# CLK_CORE_PERIOD, as in the constraints; clk_cfg runs at half the rate.
if {[info exists ::env(CLK_CORE_PERIOD)]} {
  set core_period $::env(CLK_CORE_PERIOD)
} else {
  set core_period 678
}
set port_periods [list clk_core $core_period clk_cfg [expr {2 * $core_period}]]
set sdc_file [open constraints/func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set budget_source "source /opt/signoff/sdc.tcl\n"
if {[string first $budget_source $sdc_text] < 0} { error "constraints/func.sdc does not source /opt/signoff/sdc.tcl" }
set virtual_ports [string map [list @PERIODS@ $port_periods] {proc at_mean_arrival {clock} {
  set name ${clock}_ports
  if {![llength [get_clocks -quiet $name]]} { create_clock -name $name -period [dict get {@PERIODS@} $clock] }
  return [list -clock $name]
}
}]
file mkdir $out_dir
set sdc_file [open $out_dir/func.sdc w]
puts -nonewline $sdc_file [string map [list $budget_source $budget_source$virtual_ports] $sdc_text]
close $sdc_file
read_sdc -read_dir /opt/signoff $out_dir/func.sdc

# Synthesis aims 60 ps inside the clock, because repair after placement
# sizes cells but cannot restructure an adder or a compare
set_clock_uncertainty -setup 80 [get_clocks {clk_core clk_cfg}]

# SYNTHESIS
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/kingklip_roi.v
write_register_record $out_dir/registers.tsv

# EQUIVALENCE CHECK INPUTS
write_reference -findings $out_dir/reference.found $out_dir/reference.v
set template [open tools/equiv.yaml]
set job [string map [list @LIBERTY@ '[join [concat $cell_libs $sram_libs] "', '"]'] [read $template]]
close $template
set job_file [open $out_dir/equiv.yaml w]
puts -nonewline $job_file $job
close $job_file

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area >> $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/timing.txt
report_checks -from [all_registers -clock clk_core] -to [all_registers -clock clk_core] >> $out_dir/timing.txt
report_checks -from [all_inputs] >> $out_dir/timing.txt
report_checks -to [all_outputs] >> $out_dir/timing.txt
report_checks -from [all_registers -clock clk_cfg] >> $out_dir/timing.txt
report_checks -to [all_registers -clock clk_cfg] >> $out_dir/timing.txt
