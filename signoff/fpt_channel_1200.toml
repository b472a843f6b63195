# 1.2 GHz grade of clk_core, on the same layout
include = ["signoff/fpt_channel_1200.limits.toml", "signoff/levels/fpt_channel.toml", "signoff/revisions/fpt_channel$rev.toml"]
name = "fpt_channel_1200$rev"
design = "designs/fpt_channel$rev.json"

[[mode]]
name = "func"
sdc = ["flow/fpt_channel/clock_func_1200.sdc", "flow/fpt_channel/mode_func.sdc", "flow/fpt_channel/drivers.sdc", "flow/fpt_channel/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fpt_channel/clock_shift.sdc", "flow/fpt_channel/mode_shift.sdc", "flow/fpt_channel/drivers.sdc", "flow/fpt_channel/ports.sdc"]

# The workload runs at this grade's period for the power and drop figures.
[power]
workload = "test=workload +period_ns=0.8333"

# Revision: empty for the base design, "-eco" for the revised one (-D rev=-eco)
[vars]
rev = ""
