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

# header vector bits that the format holds but the parameters and protocols fix
[[allow]]
what = "constant_output"
names = ["out_header[470]", "out_header[471]", "out_header[475]", "out_header[476]", "out_header[477]"]
reason = "l3_offset is 14, 18 or 22, so its bits 0, 1, 5, 6 and 7 never change"

[[allow]]
what = "constant_output"
names = ["out_header[520]"]
reason = "l4_offset is the even L3 offset plus a header length in 4-byte (IPv4) or 8-byte (IPv6 extension) units, so it is always even"

[[allow]]
what = "constant_output"
names = ["out_header[587]", "out_header[588]", "out_header[589]", "out_header[590]", "out_header[591]", "out_header[592]"]
reason = "rule_index is eight bits wide for up to 256 rules, and with NUM_RULES = 4 its top six bits are zero"
