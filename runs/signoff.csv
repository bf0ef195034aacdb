name,figure,value
packet_buffer-start,bench_cycles,8055
packet_buffer-start,cell_area_um2,5941.2
packet_buffer-start,core_area_um2,13385.3
packet_buffer-start,die_area_um2,13898.8
packet_buffer-start,excepted_endpoints,4052
packet_buffer-start,exceptions,8
packet_buffer-start,hold_slack_ns,0.005806
packet_buffer-start,max_delays_ns,1.76
packet_buffer-start,period_ns,0.76
packet_buffer-start,power_mw,58.0369
packet_buffer-start,setup_slack_ns,0.058763
packet_buffer-start,synth_cells,43788
packet_buffer-start,timed_endpoints,17536
packet_buffer-start,wire_length_um,221360
