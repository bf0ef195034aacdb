include = ["signoff/packet_buffer.limits.toml", "signoff/variants/$variant.toml"]
name = "packet_buffer-$variant"
design = "designs/packet_buffer/design.json"

[vars]
variant = "start"
block = "packet_buffer"

[files]
synth = "build/packet_buffer/start/1_2_yosys.v"
odb = "build/packet_buffer/$variant/6_final.odb"
gds = "build/packet_buffer/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["designs/packet_buffer/constraint.sdc"]
vars = { CLOCK_SELECT = "0" }

[[mode]]
name = "bypass"
sdc = ["designs/packet_buffer/constraint.sdc"]
vars = { CLOCK_SELECT = "1" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

[power]
mode = "func"
workload = "+test=workload +seed=10 +port_ps=800 +core_ps=1000 +bypass_ps=1000"

[routing]
top_layer = "M7"
top_supply_layer = "M6"
