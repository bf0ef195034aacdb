[frozen]
start = "build/$block/start/6_final.odb"
keep = ["logic", "netlist", "clock_tree", "placement", "pins", "outline"]
