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
# hold is repaired with some margin.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
