include = ["signoff/packet_buffer_reduced.limits.toml", "signoff/variants/$variant.toml"]
name = "packet_buffer_reduced-$variant"
design = "designs/packet_buffer/design_reduced.json"

[vars]
variant = "start"
block = "packet_buffer_reduced"

[files]
synth = "build/packet_buffer_reduced/start/1_2_yosys.v"
odb = "build/packet_buffer_reduced/$variant/6_final.odb"
gds = "build/packet_buffer_reduced/$variant/6_final.gds"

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

[routing]
top_layer = "M7"
top_supply_layer = "M6"
