set port_period 600
set core_period 1000
set bypass_period 1000

create_clock -name port_clk -period $port_period [get_ports clk]
