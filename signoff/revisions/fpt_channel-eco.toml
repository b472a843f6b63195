# Revised design: the masked background write, added by a layout ECO on the base partition
[frozen]
start = "build/flow/results/asap7/fpt_channel/base/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "the revision is a layout ECO on the routed base partition, whose clock tree, pins and outline the top already uses"

# ECO size
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
