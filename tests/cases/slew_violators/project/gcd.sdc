current_design gcd
create_clock -name core_clock -period 310 [get_ports clk]
set_input_delay 62 -clock core_clock [all_inputs -no_clocks]
set_output_delay 62 -clock core_clock [all_outputs]

# slew limits in ps, set just under the routed gcd's worst slews so that a few pins are over them; the second set
# puts one more pin over at SS (_473_/B) and one at TT (_485_/A1, over at SS in both sets)
set slew_limits {start {SS 130.38 TT 94.6 FF 200} extra {SS 130.36 TT 94.4 FF 200}}
set_max_transition [dict get $slew_limits $::env(SLEW_SET) $::env(SIGNOFF_CORNER)] [current_design]
