# Channel partition from clock tree to GDS
include $(FLOW_DIR)/fpt_channel/config.mk

# Clock tree
# The tree is built in LVT, with the register file clock gates left off it and hung on
# their own branch afterwards. Timing repair waits for our own hook, which reads the
# constraints again once the tree exists, so that the port budgets count from the
# registers' mean clock arrival.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/fpt_channel/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/fpt_channel/cts.tcl
export CHANNEL_SDC = $(FLOW_SDC)

# Timing repair
# The flow reads one extracted corner at the end, sign-off each corner on its own, so
# hold is repaired with some margin. A margin of 25 ps took 5,295 hold buffers against
# about 1,500 at 15 ps and left the worst hold at sign-off where it was (+10.5 ps at FF,
# a register file's write enable), so we keep 15 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Electrical repair
# Long M2 and M3 wires to a wide fanout are more resistive once routed than global routing
# shows: a BUFx10 net with 81 loads in the threshold unit reached 311 ps of slew at SS and
# 330 ps at FF against the 320 ps limit. The repair after global routing therefore aims
# 20% under the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
