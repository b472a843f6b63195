# Revised design: the base top with the revised partition's views
[frozen]
start = "build/flow/results/asap7/fpt_top/base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the top is frozen, and only the partition's GDS and views change"
