# Revised design: the base top with the revised partition's views
# The revised top's database is a byte copy of the base 6_final.odb, which [frozen] refuses as
# its own start, so the start is the filled database that the base flow wrote it from.
[frozen]
start = "build/flow/results/asap7/fpt_top/base/6_1_fill.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the top is frozen, and only the partition's GDS and views change"
