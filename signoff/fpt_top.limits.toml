# Cerussite-FPT top level: register file, pulse timebase, sample distribution,
# report collector and eight receive channel partitions.
kind = "block"
kit = "asap7"

# The size check allows 1.5 times this, which is twice the estimate of 12,000 cells.
cells = 16000

[limits]
# The 3% static drop per rail is shared between the levels: 2.5% here, 0.5% in each partition.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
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
