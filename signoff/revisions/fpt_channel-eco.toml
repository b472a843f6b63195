# Revised design: the masked background write, added by a layout ECO on the base partition
[frozen]
start = "build/flow/results/asap7/fpt_channel/base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = ["u_clutter.background_mask*", "u_clutter.eco_*"]
reason = "the revision is a layout ECO on the routed base partition, whose clock tree, pins and outline the top already uses. Only the four background mask registers take a new next state, each from one new gate (u_clutter.eco_*) on its D input, so they and those gates are the only netlist and logic changes"

# ECO size
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
