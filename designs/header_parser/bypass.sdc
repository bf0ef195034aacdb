# bypass mode
# the bypass clock then clocks every register, so the ports are timed to it in place of the parser clock
set outside [at_mean_arrival bypass_clk]
unset_input_delay $data_inputs
unset_output_delay [all_outputs]
set_input_delay {*}$outside -max [expr {0.40 * $bypass_period}] $data_inputs
set_input_delay {*}$outside -min [expr {0.05 * $bypass_period}] $data_inputs
set_output_delay {*}$outside -max [expr {0.40 * $bypass_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
