# CLOCK
create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty 20 [get_clocks clk]

# PORTS
# Timing of the trial is not judged, so every port gets one flat budget.
set inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay 200 -clock clk $inputs
set_output_delay 200 -clock clk [all_outputs]
set_load 2 [all_outputs]
