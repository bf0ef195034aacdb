# the tool's result after the ECO trial, whose rerouted signal nets no [frozen] item covers
[frozen]
start = "build/$block/start/6_final.odb"
keep = ["logic", "netlist", "clock_tree", "placement", "pins", "outline"]
