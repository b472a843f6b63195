# Cerussite-FPT receive channel partition, 1.2 GHz speed grade of clk_core. The same layout
# also signs off at the 1.125 GHz grade against fpt_channel.limits.toml.
kind = "block"
kit = "asap7"

# The size check allows 1.5 times this, which is twice the estimate of 26,000 cells.
cells = 34667

[limits]
# The 3% static drop per rail is shared between the levels: 0.5% here, 2.5% at the top.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Outline at RTL freeze: a rectangle at 52% starting utilization, 82.296 x 123.12 um.
[[goal]]
figure = "die_area_um2"
max = 10133
