# Design
export PLATFORM = asap7
export DESIGN_NAME = fpt_channel
export DESIGN_NICKNAME = fpt_channel
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Reports
# Our own checks and sign-off report the stages, so the flow's metrics reports, about
# half a minute a stage, are left out.
export SKIP_REPORT_METRICS = 1

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains at the slow corner, so we
# leave adders to the Kogge-Stone map and ABC.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
# Setup repair before placement, on timing without wires, swapped 1,700 cells to SLVT and
# took four minutes, so we only strip the synthesis buffers here.
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_CONSTRAINTS = $(FLOW_DIR)/fpt_channel/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# Outline
# The first synthesis at TRACK_BINS = 24 gave 3,382 um2 of cells once the flops were
# swapped to SDFH (1,473 um2 of them), 39 um2 of taps and 1,685 um2 in the six register
# files, so 5,106 um2 in all. At 52% that asks for 9,819 um2, which we build as 81.216 by
# 120.96 um (52.0%), about two thirds as wide as high so that three macros stack in each
# column above the south band. make channel-size repeats the sum.
export CORE_AREA = 0.54 1.08 81.756 122.04
export DIE_AREA = 0 0 82.296 123.12

# Macros and power grid
# Rows stop 1.512 um (28 sites) short of the register files, which leaves the pin side
# room for the M4 escapes and the hold buffers of their 210 signal pins.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fpt_channel/macros.tcl
export MACRO_ROWS_HALO_X = 1.512
export MACRO_ROWS_HALO_Y = 0.81
export PDN_TCL = $(FLOW_DIR)/fpt_channel/pdn.tcl

# Placement
# The routability loop of global placement chased an estimate of 0.5% overflowed tiles
# through 1,600 iterations, while global routing of its result found no overflow at 21%
# usage of M2 to M6. Without the loop, placement takes a minute less and routes the same.
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fpt_channel/global_place_post.tcl
export SCAN_CHAINS = 4

# Spare cells
# Eight gates and a tie-low cell in each cluster, in LVT, the lower-leakage flavour of the
# two libraries in use. Clusters stand every 13.5 um over the rows, and every 10.2 by 11.2 um
# in the clutter stage between the background register files, where a change is most likely
# and the path is already near the period. The south band is listed again as a grid of its
# own, so that its clusters get flops. The kit has no 2:1 multiplexer, so AO22 with a spare
# inverter stands in for one.
export SPARE_MIX = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AND2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
export SPARE_TIE = TIELOx1_ASAP7_75t_L

# Each cluster of the clutter stage and of the south band, where the sequencer and tracker
# sit, also holds a scan flop, on the clock and on a chain from the start, since the tree and
# the chains are frozen for every later change.
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_FLOP_GRIDS = 1 2
export SPARE_CLOCK = clk_core
export SPARE_GRIDS = 0.54 1.08 81.756 122.04 13.5 13.5, 10.422 54.72 71.874 88.32 10.242 11.2, \
  0.54 1.08 81.756 14.58 13.5 13.5
