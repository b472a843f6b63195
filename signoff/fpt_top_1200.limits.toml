# Cerussite-FPT top level, 1.2 GHz speed grade of clk_core. The same layout also signs off
# at the 1.125 GHz grade against fpt_top.limits.toml.
kind = "block"
kit = "asap7"

# Planned size from the trial synthesis (23,238 cells), which replaces the first estimate of
# 12,000: the collector's eight input buffers hold most of the top's flops.
cells = 23500

[limits]
# The 3% static drop per rail is shared between the levels: 2.5% here, 0.5% in each partition.
# The register files sit inside the partitions, whose own runs carry 4 mW for each of them.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift: both clock ports carry the 100 MHz shift clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Sample bus from the ADC front end, an adjacent neighbour on clk_core.
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.32]

# Report stream to the fabric, on clk_core.
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# AHB-Lite slave on hclk.
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained workload: clk_core cycles per 512-bin pulse, with every report checked.
[[goal]]
figure = "bench_max_pulse_cycles"
max = 256

# clk_core cycles from a frame's last sample to the first channel report on the stream.
[[goal]]
figure = "bench_max_report_latency_cycles"
max = 300

# Outline at RTL freeze: eight partitions in one row with channels of at most 12 um, above
# the spine, 768.96 x 147.96 um.
[[goal]]
figure = "die_area_um2"
max = 113776
