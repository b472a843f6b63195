# 1.125 GHz grade of clk_core
include = ["signoff/fpt_top.limits.toml", "signoff/levels/fpt_top.toml", "signoff/revisions/fpt_top$rev.toml"]
name = "fpt_top$rev"
design = "designs/fpt_top$rev.json"
patience = 4

[[macro]]
name = "fpt_channel"
lef = "build/flow/results/asap7/fpt_channel/base$rev/fpt_channel.lef"
gds = "build/flow/results/asap7/fpt_channel/base$rev/6_final.gds"
report = "build/signoff/fpt_channel$rev/report.json"
lib = { slow = "build/flow/results/asap7/fpt_channel/base$rev/fpt_channel_WC.lib", typical = "build/flow/results/asap7/fpt_channel/base$rev/fpt_channel_TC.lib", fast = "build/flow/results/asap7/fpt_channel/base$rev/fpt_channel_BC.lib" }

[[mode]]
name = "func"
sdc = ["flow/fpt_top/clock_func.sdc", "flow/fpt_top/mode_func.sdc", "flow/fpt_top/drivers.sdc", "flow/fpt_top/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fpt_top/clock_shift.sdc", "flow/fpt_top/mode_shift.sdc", "flow/fpt_top/drivers.sdc", "flow/fpt_top/ports.sdc"]

# Revision: empty for the base design, "-eco" for the revised one (-D rev=-eco)
[vars]
rev = ""
