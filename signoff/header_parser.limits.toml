kind = "block"
kit = "asap7"
cells = 25000

[timing]
max_delay_ns = 0.75

[[timing.clock]]
name = "*"
period_ns = 0.8
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "parser_clk"
period_ns = 0.75

[[timing.port]]
name = "*"
input_pct = [5, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
