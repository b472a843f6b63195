# Revised design: the masked background write, a metal-only change on the base partition
[frozen]
start = "build/flow/results/asap7/fpt_channel/base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["u_clutter.background_mask*", "spare_30_and2x2_5", "spare_35_and2x2_5", "spare_36_and2x2_5", "spare_41_and2x2_5"]
reason = "the revision is a metal-only change on the routed base partition, whose clock tree, pins and outline the top already uses and whose base layers the next stepping keeps. Every cell stays where it is, fill included. Only the four background mask registers take a new next state, each from a spare AND gate of the clutter stage (the four spare_* names, which the ECO stage picks as the nearest AND2x2 spares to each register and lists) taken off its tie and wired to its D input, so they and those spares are the only netlist and logic changes"

# ECO size
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
