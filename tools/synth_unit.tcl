lassign $argv top source out_dir threads lanes
set_thread_count $threads

# LIBRARIES
# The cells, corner and barred cells of tools/synth.tcl. A unit without
# macros needs no SRAM library.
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
read_liberty $cell_libs
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
read_rtl -top $top -parameter LANES=$lanes -ignore_assertions $source

# REGISTERS AND CLOCK GATES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs reset
set_clock_gating -cells ICGx2_ASAP7_75t_L -max_bits 16

# SYNTHESIS
# One period for the unit's clock in place of the block's constraints, at
# clk_cfg's 1356 ps
file mkdir $out_dir
synthesize -period 1356 -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/$top.v

# EQUIVALENCE CHECK INPUTS
write_reference -findings $out_dir/reference.found $out_dir/reference.v
set template [open tools/equiv_unit.yaml]
set job [string map [list @LIBERTY@ '[join $cell_libs "', '"]' @TOP@ $top @THREADS@ $threads] [read $template]]
close $template
set job_file [open $out_dir/equiv.yaml w]
puts -nonewline $job_file $job
close $job_file
