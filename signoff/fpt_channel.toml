# 1.125 GHz grade of clk_core
include = ["signoff/fpt_channel.limits.toml", "signoff/levels/fpt_channel.toml", "signoff/revisions/fpt_channel$rev.toml"]
name = "fpt_channel$rev"
design = "designs/fpt_channel$rev.json"

[[mode]]
name = "func"
sdc = ["flow/fpt_channel/clock_func.sdc", "flow/fpt_channel/mode_func.sdc", "flow/fpt_channel/drivers.sdc", "flow/fpt_channel/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fpt_channel/clock_shift.sdc", "flow/fpt_channel/mode_shift.sdc", "flow/fpt_channel/drivers.sdc", "flow/fpt_channel/ports.sdc"]

# Revision: empty for the base design, "-eco" for the revised one (-D rev=-eco)
[vars]
rev = ""
