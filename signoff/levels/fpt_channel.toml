# Settings of the partition that both speed grades share
[files]
synth = "build/flow/results/asap7/fpt_channel/base$rev/1_2_yosys.v"
odb = "build/flow/results/asap7/fpt_channel/base$rev/6_final.odb"
gds = "build/flow/results/asap7/fpt_channel/base$rev/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Port budgets of the partition. Every port is registered here and again in the top, so
# the top keeps 400 ps of each period on its side of the boundary.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The partition has no reset synchronizer to bypass, so nothing in it reads test_mode. The port
# stays so that every partition input is the same set of test controls as at the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no logic in the partition depends on test mode; the port keeps the partition's test interface whole"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan cells after floorplan and stitched after global placement"
