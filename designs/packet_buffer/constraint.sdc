set port_period 760
set core_period 1000
set bypass_period 1000

set sram_cells [get_lib_cells -quiet */fakeram7_*]
set reset_ports [get_ports {port_rst_n core_rst_n}]

# clocks
create_clock -name port_clk -period $port_period [get_ports port_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name bypass_clk -period $bypass_period [get_ports bypass_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# core clock mux
if {[info exists ::env(CLOCK_SELECT)]} {
  # clk_sel is a static strap, so each mode holds it and only one of the two clocks reaches the core registers
  set_case_analysis $::env(CLOCK_SELECT) [get_ports clk_sel]
} else {
  # the flow repairs the core paths under both mux inputs at once; the mux passes only one of them at a time
  set_clock_groups -logically_exclusive -group core_clk -group bypass_clk
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {[llength $sram_cells]} {
  # the fakeram views have one timing table for every corner, so they take the wider derate of a typical view
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# port interface
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {clk_sel port_rst_n core_rst_n}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival port_clk]
set_input_delay {*}$outside -max [expr {0.40 * $port_period}] $data_inputs
set_input_delay {*}$outside -min [expr {0.05 * $port_period}] $data_inputs
set_output_delay {*}$outside -max [expr {0.40 * $port_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# port to core crossings
# FIFO words and Gray pointers from the ingress ports are read in the core domain only after a synchroniser. A
# Gray pointer is safe only while the skew among its bits stays under the period that launches it, so the bound is
# the shorter of the two periods.
set_max_delay -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk] \
  [expr {min($port_period, $core_period)}]
# the same bound under the bypass clock
set_max_delay -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks bypass_clk] \
  [expr {min($port_period, $bypass_period)}]
# hold between the unrelated domains is covered by the same synchronisers
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks {core_clk bypass_clk}]
# the egress FIFOs cross back into the port domain in the same way
set_max_delay -ignore_clock_latency -from [get_clocks {core_clk bypass_clk}] -to [get_clocks port_clk] $port_period
# no hold check on the egress crossings either, for the same reason
set_false_path -hold -from [get_clocks {core_clk bypass_clk}] -to [get_clocks port_clk]

# resets
# both resets assert asynchronously and are released through a synchroniser in every domain that they reach, so
# only their delay is bounded
set_max_delay -from $reset_ports [expr {min($port_period, $core_period, $bypass_period)}]
# the reset inputs are not timed against any clock, so they have no hold check
set_false_path -hold -from $reset_ports
