set parser_period 750
set bypass_period 800

set reset_ports [get_ports rst_n]

# clocks
create_clock -name parser_clk -period $parser_period [get_ports parser_clk]
create_clock -name bypass_clk -period $bypass_period [get_ports bypass_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# parser clock mux
if {[info exists ::env(CLOCK_SELECT)]} {
  # clk_sel is a static strap, so each mode holds it and only one of the two clocks reaches the parser registers
  set_case_analysis $::env(CLOCK_SELECT) [get_ports clk_sel]
} else {
  # the flow repairs the parser paths under both mux inputs at once; the mux passes only one of them at a time
  set_clock_groups -logically_exclusive -group parser_clk -group bypass_clk
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port interface
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {clk_sel rst_n}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival parser_clk]
set_input_delay {*}$outside -max [expr {0.40 * $parser_period}] $data_inputs
set_input_delay {*}$outside -min [expr {0.05 * $parser_period}] $data_inputs
set_output_delay {*}$outside -max [expr {0.40 * $parser_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# rst_n asserts asynchronously and is released through a two-stage synchroniser, so only its delay is bounded
set_max_delay -from $reset_ports [expr {min($parser_period, $bypass_period)}]
# the reset input is not timed against any clock, so it has no hold check
set_false_path -hold -from $reset_ports
