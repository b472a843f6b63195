# Design
export PLATFORM = asap7
export DESIGN_NAME = fpt_top
export DESIGN_NICKNAME = fpt_top
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)

# The channel partition is a hardened block, read as its abstract.
export CHANNEL_VIEWS = $(WORK_HOME)/results/asap7/fpt_channel/base
export ADDITIONAL_LEFS = $(CHANNEL_VIEWS)/fpt_channel.lef
export ADDITIONAL_LIBS = $(CHANNEL_VIEWS)/fpt_channel_WC.lib
export GDS_ALLOW_EMPTY = fake.*

# Reports
# Our own checks and sign-off report the stages, so the flow's metrics reports, about
# half a minute a stage, are left out.
export SKIP_REPORT_METRICS = 1

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHANNEL_VIEWS)/fpt_channel_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHANNEL_VIEWS)/fpt_channel_BC.lib
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CHANNEL_VIEWS)/fpt_channel_TC.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_CONSTRAINTS = $(FLOW_DIR)/fpt_top/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/fpt_top/floorplan.tcl

# Outline
# Eight partitions of 82.296 by 123.12 um stand in one row with 10.152 um channels, the
# first 4.752 um from the west die edge. The spine below them is 22.68 um high and holds
# all top logic, about a quarter full. It reaches 34 um past the row in the east for the
# fabric pins, the stream output and the register file, which makes the die 768.96 by
# 147.96 um.
export CORE_AREA = 0.54 1.08 768.42 146.88
export DIE_AREA = 0 0 768.96 147.96

# Partitions and power grid
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/fpt_top/pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fpt_top/global_place_post.tcl
export SCAN_END_EXCLUDE = *_sync/stage?0?*

# Spare cells
# The partition's mix, in clusters every 48 um along the middle of the spine, and every 17.1
# by 11.34 um at its east end, where the collector's output stage, the stream output and
# the register file sit.
export SPARE_MIX = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AND2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_GRIDS = 0.54 1.08 768.42 23.76 48.0 22.68, 700.0 1.08 768.42 23.76 17.1 11.34
