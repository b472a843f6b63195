include = "signoff/fpt_channel.limits.toml"
design = "designs/fpt_channel.json"

[files]
synth = "build/flow/results/asap7/fpt_channel/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fpt_channel/base/6_final.odb"
gds = "build/flow/results/asap7/fpt_channel/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/fpt_channel/clock_func.sdc", "flow/fpt_channel/drivers.sdc", "flow/fpt_channel/ports.sdc", "flow/fpt_channel/mode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fpt_channel/clock_shift.sdc", "flow/fpt_channel/drivers.sdc", "flow/fpt_channel/ports.sdc", "flow/fpt_channel/mode_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan cells after floorplan and stitched after global placement"
