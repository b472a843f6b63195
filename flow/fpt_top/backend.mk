# Top level from clock tree to GDS
include $(FLOW_DIR)/fpt_top/config.mk

# The partitions' layout comes from their own GDS.
export ADDITIONAL_GDS = $(CHANNEL_VIEWS)/6_final.gds

# Clock tree
# Our own trunk along the spine reaches taps of 48 um (spine_tree.tcl), and the tree
# builder only builds the local trees behind each tap and clock gate. The platform
# estimates clock wires at 51 ohm/um, and M5 has 19, so the local trees are built with
# M5's values. Our own hook then delays the groups that arrive ahead of the partitions
# (clock_balance.tcl) and repairs timing with the constraints read again on the built
# tree, so that the port budgets count from the registers' mean clock arrival.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/fpt_top/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/fpt_top/cts.tcl
export TOP_SDC = $(FLOW_SDC)
# Groups up to this many ps (SS) after the partitions set the balance target too.
export CLOCK_BALANCE_REACH = 70
# The hold stage's input budgets (hold_eco.sdc)
export HOLD_ECO_SDC = $(FLOW_DIR)/fpt_top/hold_eco.sdc

# Timing repair
# The flow reads one extracted corner at the end and sign-off each corner on its own, so
# hold is repaired with some margin. The routed hold stage (hold_eco.tcl) repairs what
# detailed routing takes, so the flow aims at that stage's own 14 ps. At 25 ps nearly every
# scan shift path sat under the margin, and repair after the tree and after global routing
# added 15,145 hold buffers (run grade-6).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 14

# Global routing
# Ahead of it, register clock pins over CLOCK_LEAF_REACH um from their leaf buffer get a
# buffer of their own; after it, setup and hold are repaired on the global routes'
# parasitics (grt_pre.tcl). Sign-off limits clock slew to 60 ps at TT; seven registers
# about 60 um from their leaf read 67 ps in run top-2.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fpt_top/grt_pre.tcl
export CLOCK_LEAF_REACH = 40

# Electrical repair
# As in the partition, the repair after global routing aims 20% under the slew and
# capacitance limits, since routed M2 and M3 wires are more resistive than it sees.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# After global routing, wires over this length (um) are split as well (grt_pre.tcl).
export GRT_MAX_WIRE_LENGTH = 100

# Detailed routing
# The clock gates' own V1 cuts get a keep-out on V1 for the routing (drt_pre.tcl), which the
# hold stage removes after its own routing: the technology LEF gives the router only the 18 nm
# spacing between cuts, and the deck's corner rule (V1.S.2) wants 23 nm.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fpt_top/drt_pre.tcl
export V1_KEEPOUT_MASTERS = ICGx8DC_ASAP7_75t_L

# Final report
# The stock resistance table stops at M7, and the drop analysis stops on the M8 and M9 mesh
# without one.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/fpt_top/final_pre.tcl
