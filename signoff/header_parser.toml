include = ["signoff/header_parser.limits.toml", "signoff/variants/$variant.toml"]
name = "header_parser-$variant"
design = "designs/header_parser/design.json"

[vars]
variant = "start"
block = "header_parser"

[files]
synth = "build/header_parser/start/1_2_yosys.v"
odb = "build/header_parser/$variant/6_final.odb"
gds = "build/header_parser/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["designs/header_parser/constraint.sdc"]
vars = { CLOCK_SELECT = "0" }

[[mode]]
name = "bypass"
sdc = ["designs/header_parser/constraint.sdc", "designs/header_parser/bypass.sdc"]
vars = { CLOCK_SELECT = "1" }

[power]
mode = "func"
workload = "+test=workload +seed=10 +period_ns=0.75 +bypass_ps=800"

[routing]
top_layer = "M7"
top_supply_layer = "M6"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and released through the two-stage hp_reset_sync"
