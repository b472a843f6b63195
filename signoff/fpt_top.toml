include = "signoff/fpt_top.limits.toml"
design = "designs/fpt_top.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fpt_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fpt_top/base/6_final.odb"
gds = "build/flow/results/asap7/fpt_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fpt_channel"
lef = "build/flow/results/asap7/fpt_channel/base/fpt_channel.lef"
gds = "build/flow/results/asap7/fpt_channel/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/fpt_channel/base/fpt_channel_WC.lib", typical = "build/flow/results/asap7/fpt_channel/base/fpt_channel_TC.lib", fast = "build/flow/results/asap7/fpt_channel/base/fpt_channel_BC.lib" }

[[mode]]
name = "func"
sdc = ["flow/fpt_top/clock_func.sdc", "flow/fpt_top/mode_func.sdc", "flow/fpt_top/drivers.sdc", "flow/fpt_top/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fpt_top/clock_shift.sdc", "flow/fpt_top/mode_shift.sdc", "flow/fpt_top/drivers.sdc", "flow/fpt_top/ports.sdc"]

# Shift mode keeps the functional port budgets, since the same pins are timed by the same
# neighbours while the chains shift.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan pins from the tester, which sits beside the sample bus, with the stream's budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan cells after floorplan and stitched after global placement"
