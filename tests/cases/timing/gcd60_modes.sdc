set period [expr {$::env(MODE) eq "bypass" ? 1400 : 1300}]
create_clock -name core_clock -period $period [get_ports clk]

set inputs [all_inputs -no_clocks]
set_input_delay [expr {$period * 0.2}] -clock core_clock $inputs
set_output_delay [expr {$period * 0.2}] -clock core_clock [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
