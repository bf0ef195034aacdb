name = "gcd-$variant"
kind = "block"
kit = "asap7"
cells = 600
design = "design.json"

[vars]
variant = "start"
limits = "start"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "*"
period_ns = 0.31
uncertainty_ns = [0.0, 0.0]

[files]
synth = "routed/1_2_yosys.v"
odb = "routed/6_final.odb"
gds = "routed/6_final.gds"

[[mode]]
name = "func"
sdc = ["gcd.sdc"]
vars = { SLEW_SET = "$limits" }
