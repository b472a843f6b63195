# Cerussite-FPT implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

BUILD := $(CURDIR)/build/flow
FLOW_DIR := $(CURDIR)/flow
design_files = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"))

# The platform sets its own list after the design's, so ours goes on the command line.
# DFFHQx4 has no scan twin, and the scan swap needs every flop as DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
	FLOW_DIR=$(FLOW_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all check check-flow check-function check-model check-channel-function check-top-function check-eco-function \
	check-fourstate view-checks-bad \
	check-channel check-top channel-masks channel-masks-bad channel-vt channel-vt-bad top-vt \
	channel-synth channel-floorplan channel-place channel-size channel-check channel-check-bad \
	channel-timing channel-image channel-early channel-abstract channel-route \
	top-synth top-floorplan top-place top-timing top-image top-floorplan-image top-check top-early \
	top-route top-hold top-hold-wires-bad top-abstract handoff signoff signoff-channel signoff-top signoff-channel-1200 \
	signoff-top-1200 flat-timing-1200 ir-sum-1200 \
	channel-scan-flush channel-scan-flush-bad top-scan-flush top-check-bad own-checks flat-timing \
	flat-timing-bad ir-sum ir-sum-bad channel-vt-final top-vt-final clean

all: channel-place top-place

# Landing checks: model tests, the sign-off groups that need only the sources, the own
# checks with their bad inputs, the partition through global placement with its floorplan
# check, and the constraints of both levels. The function checks and the flow run side by side.
check:
	$(MAKE) -j2 check-function check-flow

check-flow:
	$(MAKE) -j1 check-channel
	$(MAKE) -j1 check-top

check-function:
	$(MAKE) -j1 check-model check-channel-function check-top-function check-eco-function check-fourstate \
	  view-checks-bad

check-model:
	python3 -m pytest -q model

check-channel-function:
	signoff run signoff/fpt_channel.toml --only lock,design,bench,coverage,mutants --out build/ci/fpt_channel
	signoff run signoff/fpt_channel_1200.toml --only lock,design --out build/ci/fpt_channel_1200

check-top-function:
	signoff run signoff/fpt_top.toml --only lock,design,bench,coverage,mutants --out build/ci/fpt_top
	signoff run signoff/fpt_top_1200.toml --only lock,design --out build/ci/fpt_top_1200

# The revised design's bench at both levels
check-eco-function: eco-sources
	signoff run signoff/fpt_channel.toml -D rev=-eco --only lock,design,bench --out build/ci/fpt_channel-eco
	signoff run signoff/fpt_top.toml -D rev=-eco --only lock,design,bench --out build/ci/fpt_top-eco

check-fourstate:
	scripts/fourstate/run.sh
	scripts/fourstate/selftest.sh

# The timing views' derate step on a small view, and on bad inputs where it must stop
view-checks-bad:
	tclsh flow/common/view_checks_selftest.tcl $(BUILD)/view_checks

check-channel: channel-place channel-check channel-check-bad channel-masks channel-masks-bad \
	channel-vt channel-vt-bad channel-early

check-top: top-early

# Channel partition
CHANNEL_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/fpt_channel/config.mk \
	RTL_FILES="$(call design_files,fpt_channel)" FLOW_SDC=$(BUILD)/fpt_channel/flow.sdc
CHANNEL_RESULTS = $(BUILD)/results/asap7/fpt_channel/base
CHANNEL_PLACED = $(CHANNEL_RESULTS)/3_3_place_gp.odb

# The flow closes the layout at the 1.2 GHz grade (clock_func_1200.sdc), and the same layout
# signs off at both grades. It reads the functional constraints with its own mode file last,
# which adds the flow's margins, and sign-off reads each mode.
FLOW_GRADE := _1200
$(BUILD)/fpt_channel/flow.sdc: flow/fpt_channel/clock_func$(FLOW_GRADE).sdc flow/fpt_channel/drivers.sdc flow/fpt_channel/ports.sdc \
	flow/fpt_channel/flow_mode.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

channel-synth: $(BUILD)/fpt_channel/flow.sdc
	$(CHANNEL_FLOW) synth

channel-floorplan: $(BUILD)/fpt_channel/flow.sdc
	$(CHANNEL_FLOW) floorplan

channel-place: $(BUILD)/fpt_channel/flow.sdc
	$(CHANNEL_FLOW) $(CHANNEL_PLACED)

channel-size:
	SIZE_DB=$(CHANNEL_RESULTS)/2_floorplan.odb CORE_TARGET=52 CORE_ASPECT=1.5 \
	openroad -no_init -no_splash -exit flow/common/core_size.tcl

channel-check:
	CHECK_LEVEL=fpt_channel CHECK_CONFIG=flow/fpt_channel/config.mk \
	CHECK_FLOORPLAN=$(CHANNEL_RESULTS)/2_floorplan.odb CHECK_PLACED=$(CHANNEL_PLACED) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check on a damaged copy must fail on exactly the rules that were broken.
channel-check-bad:
	mkdir -p $(BUILD)/damaged
	DAMAGE_IN=$(CHANNEL_PLACED) DAMAGE_OUT=$(BUILD)/damaged/3_3_place_gp.odb \
	openroad -no_init -no_splash -exit scripts/damage_floorplan.tcl
	DAMAGE_IN=$(CHANNEL_RESULTS)/2_floorplan.odb DAMAGE_OUT=$(BUILD)/damaged/2_floorplan.odb \
	openroad -no_init -no_splash -exit scripts/damage_utilisation.tcl
	CHECK_LEVEL=fpt_channel CHECK_CONFIG=flow/fpt_channel/config.mk \
	CHECK_FLOORPLAN=$(BUILD)/damaged/2_floorplan.odb CHECK_PLACED=$(BUILD)/damaged/3_3_place_gp.odb \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/damaged/check.log || true
	cat $(BUILD)/damaged/check.log
	test "$$(grep '^FAIL' $(BUILD)/damaged/check.log | cut -d: -f1 | tr '\n' ' ')" = \
	  "FAIL utilisation FAIL pin_side FAIL macro_orientation FAIL scan_chains "

# The background write-mask registers that the revised design needs must survive synthesis.
channel-masks:
	MASK_DB=$(CHANNEL_PLACED) openroad -no_init -no_splash -exit scripts/check_mask_registers.tcl

channel-masks-bad:
	mkdir -p $(BUILD)/damaged
	DAMAGE_IN=$(CHANNEL_PLACED) DAMAGE_OUT=$(BUILD)/damaged/masks.odb \
	openroad -no_init -no_splash -exit scripts/damage_mask_registers.tcl
	! MASK_DB=$(BUILD)/damaged/masks.odb openroad -no_init -no_splash -exit scripts/check_mask_registers.tcl

# Spare cells stay where placement fixed them, tied off and unloaded until the ECO uses them.
# Spare cells kept where placement put them, tied and open. A damaged copy, with one spare
# moved by a site and one input off its tie, must fail on exactly those two rules.
.PHONY: channel-spares channel-spares-bad channel-eco-spares top-spares

channel-spares:
	SPARE_DB=$(CHANNEL_RESULTS)/6_final.odb SPARE_REFERENCE=$(CHANNEL_PLACED) \
	$(OPENROAD_SCRIPT) scripts/check_spares.tcl

channel-spares-bad:
	mkdir -p $(BUILD)/damaged
	DAMAGE_IN=$(CHANNEL_RESULTS)/6_final.odb DAMAGE_OUT=$(BUILD)/damaged/spares.odb \
	$(OPENROAD_SCRIPT) scripts/damage_spares.tcl
	! SPARE_DB=$(BUILD)/damaged/spares.odb SPARE_REFERENCE=$(CHANNEL_PLACED) \
	$(OPENROAD_SCRIPT) scripts/check_spares.tcl > $(BUILD)/damaged/spares.log
	cat $(BUILD)/damaged/spares.log
	test "$$(grep '^FAIL spares' $(BUILD)/damaged/spares.log | cut -d' ' -f3 | tr '\n' ' ')" = "placement inputs "

channel-eco-spares:
	SPARE_DB=$(CHANNEL_ECO_RESULTS)/6_final.odb SPARE_REFERENCE=$(CHANNEL_RESULTS)/6_final.odb \
	SPARE_USED=$(CHANNEL_ECO_REPORTS)/6_0_eco_spares.txt $(OPENROAD_SCRIPT) scripts/check_spares.tcl

# The top's spares but the five that its register file ECO takes (top-fix)
top-spares:
	SPARE_DB=$(TOP_RESULTS)/6_final.odb SPARE_REFERENCE=$(TOP_PLACED) \
	SPARE_USED=$(TOP_FIX_REPORTS)/5_5_fix_spares.txt $(OPENROAD_SCRIPT) scripts/check_spares.tcl

# SLVT share of the placed cells
channel-vt:
	VT_DB=$(CHANNEL_PLACED) openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

channel-vt-bad:
	mkdir -p $(BUILD)/damaged
	DAMAGE_IN=$(CHANNEL_PLACED) DAMAGE_OUT=$(BUILD)/damaged/vt.odb \
	openroad -no_init -no_splash -exit scripts/damage_vt_share.tcl
	! VT_DB=$(BUILD)/damaged/vt.odb openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

channel-timing: $(BUILD)/fpt_channel/flow.sdc
	$(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/stage_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_3_3_place_gp TIMING_STAGE=3_3_place_gp

channel-image:
	mkdir -p $(BUILD)/images
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(CHANNEL_PLACED) IMAGE_FILE=$(BUILD)/images/fpt_channel_placed.png \
	openroad -no_init -no_splash -exit flow/common/layout_image.tcl

# From the clock tree to GDS. The later stages' settings stand in backend.mk, which includes
# the placement configuration.
CHANNEL_BACKEND = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/fpt_channel/backend.mk \
	RTL_FILES="$(call design_files,fpt_channel)" FLOW_SDC=$(BUILD)/fpt_channel/flow.sdc

# Detailed routing takes ROUTE_CORES threads, since nothing else of the layout runs beside it.
# The router's wires do not depend on its thread count: the partition routed at 6 and at 8
# threads gave the same database (run speed-1).
ROUTE_CORES := 14

channel-route: $(BUILD)/fpt_channel/flow.sdc
	$(CHANNEL_BACKEND) $(CHANNEL_RESULTS)/5_1_grt.odb
	$(CHANNEL_BACKEND) NUM_CORES=$(ROUTE_CORES) $(CHANNEL_RESULTS)/5_2_route.odb
	$(CHANNEL_BACKEND) $(CHANNEL_RESULTS)/6_final.gds

channel-early:
	signoff run signoff/fpt_channel.toml --early $(CHANNEL_PLACED)
	signoff run signoff/fpt_channel_1200.toml --early $(CHANNEL_PLACED)

# Abstract of the partition for the top, one session for each corner. CI takes it from the
# placed partition; CHANNEL_ABSTRACT_STAGE=6_final takes it from the routed one.
CHANNEL_ABSTRACT_STAGE ?= 3_3_place_gp
CHANNEL_VIEWS = $(CHANNEL_RESULTS)/fpt_channel.lef \
	$(foreach corner,WC TC BC,$(CHANNEL_RESULTS)/fpt_channel_$(corner).lib)
CHANNEL_VIEW_SDC = $(CURDIR)/flow/fpt_channel/clock_func$(FLOW_GRADE).sdc $(CURDIR)/flow/fpt_channel/ports.sdc

$(CHANNEL_VIEWS) &: $(CHANNEL_RESULTS)/$(CHANNEL_ABSTRACT_STAGE).odb $(CHANNEL_VIEW_SDC) \
	flow/common/abstract.tcl flow/common/view_checks.tcl
	for corner in WC TC BC; do \
	  $(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=$(CHANNEL_ABSTRACT_STAGE) VIEW_SDC="$(CHANNEL_VIEW_SDC)" || exit 1; \
	done

$(CHANNEL_RESULTS)/$(CHANNEL_ABSTRACT_STAGE).odb: $(BUILD)/fpt_channel/flow.sdc
	$(if $(filter 3_%,$(CHANNEL_ABSTRACT_STAGE)),$(CHANNEL_FLOW),$(CHANNEL_BACKEND)) $@

channel-abstract: $(CHANNEL_VIEWS)

# Top level
# The partition is read as its abstract, so its own RTL stays out of the top's synthesis,
# all but the clock gate that both levels use.
TOP_RTL_FILES = $(filter-out $(filter-out %/clock_gate.sv,$(call design_files,fpt_channel)),$(call design_files,fpt_top))

# The top is laid out from the RTL before the register file's first_n change (commit cfb3169),
# which eco/top_layout.patch gives back from rtl/. The change itself goes onto the routed top
# as an ECO (top-fix), and sign-off compares the result with the synthesis of rtl/
# (top-fix-synth). Files whose content is unchanged keep their dates, so that the flow does
# not synthesise again.
TOP_LAYOUT_SOURCES := build/eco/top_layout
TOP_LAYOUT_RTL_FILES = $(patsubst $(CURDIR)/rtl/%,$(CURDIR)/$(TOP_LAYOUT_SOURCES)/rtl/%,$(TOP_RTL_FILES))

.PHONY: top-layout-rtl top-fix top-fix-synth top-fix-checks

top-layout-rtl:
	rm -rf $(TOP_LAYOUT_SOURCES).new
	mkdir -p $(TOP_LAYOUT_SOURCES).new $(TOP_LAYOUT_SOURCES)/rtl
	cp -r rtl $(TOP_LAYOUT_SOURCES).new/
	patch -p1 -N --fuzz=0 --no-backup-if-mismatch -d $(TOP_LAYOUT_SOURCES).new -i $(CURDIR)/eco/top_layout.patch
	cd $(TOP_LAYOUT_SOURCES).new/rtl && for file in *.sv; do \
	  cmp -s $$file $(CURDIR)/$(TOP_LAYOUT_SOURCES)/rtl/$$file || cp $$file $(CURDIR)/$(TOP_LAYOUT_SOURCES)/rtl/$$file || exit 1; \
	done
	rm -rf $(TOP_LAYOUT_SOURCES).new

TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/fpt_top/config.mk RTL_FILES="$(TOP_LAYOUT_RTL_FILES)" \
	FLOW_SDC=$(BUILD)/fpt_top/flow.sdc
TOP_RESULTS = $(BUILD)/results/asap7/fpt_top/base
TOP_PLACED = $(TOP_RESULTS)/3_3_place_gp.odb

$(BUILD)/fpt_top/flow.sdc: flow/fpt_top/clock_func$(FLOW_GRADE).sdc flow/fpt_top/drivers.sdc flow/fpt_top/ports.sdc \
	flow/fpt_top/flow_mode.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

top-synth: top-layout-rtl $(BUILD)/fpt_top/flow.sdc $(CHANNEL_VIEWS)
	$(TOP_FLOW) synth

top-floorplan: top-layout-rtl $(BUILD)/fpt_top/flow.sdc $(CHANNEL_VIEWS)
	$(TOP_FLOW) floorplan

top-place: top-layout-rtl $(BUILD)/fpt_top/flow.sdc $(CHANNEL_VIEWS)
	$(TOP_FLOW) $(TOP_PLACED)

top-timing: $(BUILD)/fpt_top/flow.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/stage_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_3_3_place_gp TIMING_STAGE=3_3_place_gp

top-image:
	mkdir -p $(BUILD)/images
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_PLACED) IMAGE_FILE=$(BUILD)/images/fpt_top_placed.png \
	openroad -no_init -no_splash -exit flow/common/layout_image.tcl

top-floorplan-image:
	mkdir -p build/images
	$(PYTHON_EXE) flow/common/floorplan_image.py $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef build/images/fpt_top_floorplan.png

top-check:
	CHECK_LEVEL=fpt_top CHECK_CONFIG=flow/fpt_top/config.mk \
	CHECK_FLOORPLAN=$(TOP_RESULTS)/2_floorplan.odb CHECK_PLACED=$(TOP_PLACED) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

top-check-bad:
	mkdir -p $(BUILD)/damaged
	DAMAGE_IN=$(TOP_PLACED) DAMAGE_OUT=$(BUILD)/damaged/top_placed.odb \
	openroad -no_init -no_splash -exit scripts/damage_partition_row.tcl
	CHECK_LEVEL=fpt_top CHECK_CONFIG=flow/fpt_top/config.mk \
	CHECK_FLOORPLAN=$(TOP_RESULTS)/2_floorplan.odb CHECK_PLACED=$(BUILD)/damaged/top_placed.odb \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/damaged/top_check.log || true
	cat $(BUILD)/damaged/top_check.log
	test "$$(grep '^FAIL' $(BUILD)/damaged/top_check.log | cut -d: -f1 | tr '\n' ' ')" = "FAIL partition_row FAIL keepout "

top-vt:
	VT_DB=$(TOP_PLACED) openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

top-early: top-synth
	signoff run signoff/fpt_top.toml --early $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/fpt_top_1200.toml --early $(TOP_RESULTS)/1_2_yosys.v

# From the clock tree to GDS, on the routed partition's views and GDS
TOP_BACKEND = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/fpt_top/backend.mk RTL_FILES="$(TOP_LAYOUT_RTL_FILES)" \
	FLOW_SDC=$(BUILD)/fpt_top/flow.sdc

top-route: top-layout-rtl $(BUILD)/fpt_top/flow.sdc $(CHANNEL_VIEWS)
	$(TOP_BACKEND) $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_BACKEND) NUM_CORES=$(ROUTE_CORES) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
	$(MAKE) top-hold

# Hold repair on the detailed routes' parasitics (hold_eco.tcl), then the final report and GDS.
# Its margin is the +10 ps that both levels keep at sign-off and 4 ps for the routing of the
# new buffers' nets.
HOLD_ECO_MARGIN := 14

top-hold:
	$(TOP_BACKEND) run RUN_SCRIPT=$(FLOW_DIR)/fpt_top/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold \
	  HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN)
	$(MAKE) top-fix

# The register file's first_n change on the hold stage's database (fix_eco.tcl, fix_patch.tcl):
# five gates on spare cells, and a flop with its tie cell in place of fill. Then the final
# report and GDS, and the timing through the new cells on the final parasitics, one corner a
# session (fix_timing.tcl). It routes at NUM_CORES threads, as the hold stage does.
top-fix:
	$(TOP_BACKEND) run RUN_SCRIPT=$(FLOW_DIR)/fpt_top/fix_eco.tcl RUN_LOG_NAME_STEM=5_5_fix \
	  FIX_PATCH=$(FLOW_DIR)/fpt_top/fix_patch.tcl
	$(TOP_BACKEND) do-6_final.sdc do-6_report do-gds
	for corner in WC BC; do \
	  $(TOP_BACKEND) run RUN_SCRIPT=$(FLOW_DIR)/fpt_top/fix_timing.tcl RUN_LOG_NAME_STEM=5_5_fix_timing_$$corner \
	    CORNERS=$$corner || exit 1; \
	done

# The ECO stage's checks, run on its own on its input and output, each also on a bad input: the
# patch's checks of the nets it reads and moves (a copy with one moved pin on another net must
# stop on that pin), the cells (a copy of the output with one fill cell moved by a site must fail
# on that cell), and the wires (copies with one clock wire moved by a pitch or one other net's
# wire removed must fail on exactly that net). The cells that the ECO adds or replaces and the
# clock net that it routes again are those that the stage lists (5_5_fix_cells.txt,
# 5_5_fix_clock_nets.txt).
TOP_FIX_REPORTS = $(BUILD)/reports/asap7/fpt_top/base

top-fix-checks:
	mkdir -p $(BUILD)/damaged/top_fix
	FIX_DB=$(TOP_RESULTS)/5_4_hold.odb FIX_PATCH=$(FLOW_DIR)/fpt_top/fix_patch.tcl FLOW_DIR=$(FLOW_DIR) \
	  $(OPENROAD_SCRIPT) scripts/fix_patch_check.tcl > $(BUILD)/damaged/top_fix/patch_same.log
	cat $(BUILD)/damaged/top_fix/patch_same.log
	grep -q '^PASS fix_patch_check' $(BUILD)/damaged/top_fix/patch_same.log
	! FIX_DB=$(TOP_RESULTS)/5_4_hold.odb FIX_PATCH=$(FLOW_DIR)/fpt_top/fix_patch.tcl FLOW_DIR=$(FLOW_DIR) FIX_DAMAGE=1 \
	  $(OPENROAD_SCRIPT) scripts/fix_patch_check.tcl > $(BUILD)/damaged/top_fix/patch_moved.log
	cat $(BUILD)/damaged/top_fix/patch_moved.log
	grep -qxF 'FAIL fix_patch_check: ECO: u_regfile/_2649_/C is on u_regfile/_1418_, not on u_regfile/_0025_' \
	  $(BUILD)/damaged/top_fix/patch_moved.log
	CELLS_BASE=$(TOP_RESULTS)/5_4_hold.odb CELLS_REVISED=$(TOP_RESULTS)/6_1_fill.odb \
	  CELLS_ALLOWED=$(TOP_FIX_REPORTS)/5_5_fix_cells.txt \
	  $(OPENROAD_SCRIPT) flow/common/cell_check.tcl > $(BUILD)/damaged/top_fix/cells_same.log
	cat $(BUILD)/damaged/top_fix/cells_same.log
	grep -q '^PASS cell_check' $(BUILD)/damaged/top_fix/cells_same.log
	DAMAGE_IN=$(TOP_RESULTS)/6_1_fill.odb DAMAGE_OUT=$(BUILD)/damaged/top_fix/cells.odb \
	  $(OPENROAD_SCRIPT) scripts/damage_eco_cells.tcl > $(BUILD)/damaged/top_fix/cells_moved.log
	! CELLS_BASE=$(TOP_RESULTS)/5_4_hold.odb CELLS_REVISED=$(BUILD)/damaged/top_fix/cells.odb \
	  CELLS_ALLOWED=$(TOP_FIX_REPORTS)/5_5_fix_cells.txt \
	  $(OPENROAD_SCRIPT) flow/common/cell_check.tcl >> $(BUILD)/damaged/top_fix/cells_moved.log
	cat $(BUILD)/damaged/top_fix/cells_moved.log
	cell=$$(sed -n 's/^damage_eco_cells: moved //p' $(BUILD)/damaged/top_fix/cells_moved.log); \
	  test -n "$$cell" && grep -qxF "FAIL cell_check: cells changed outside the ECO: $$cell changed" \
	    $(BUILD)/damaged/top_fix/cells_moved.log
	WIRES_BASE=$(TOP_RESULTS)/5_4_hold.odb WIRES_REVISED=$(TOP_RESULTS)/6_1_fill.odb \
	  WIRES_ALLOWED=$(TOP_FIX_REPORTS)/5_5_fix_nets.txt WIRES_REPORT=$(BUILD)/damaged/top_fix/wires_same.rpt \
	  WIRES_CLOCK_ALLOWED=$(TOP_FIX_REPORTS)/5_5_fix_clock_nets.txt \
	  $(OPENROAD_SCRIPT) flow/common/wire_check.tcl > $(BUILD)/damaged/top_fix/wires_same.log
	grep -q '^PASS wire_check' $(BUILD)/damaged/top_fix/wires_same.log
	for mode in shift destroy; do \
	  DAMAGE_IN=$(TOP_RESULTS)/6_1_fill.odb DAMAGE_OUT=$(BUILD)/damaged/top_fix/wires_$$mode.odb \
	    DAMAGE_MODE=$$mode DAMAGE_KEEP=$(TOP_FIX_REPORTS)/5_5_fix_nets.txt \
	    $(OPENROAD_SCRIPT) flow/common/wire_damage.tcl > $(BUILD)/damaged/top_fix/wires_$$mode.log || exit 1; \
	  net=$$(sed -n 's/^wire_damage: [a-z]* on //p' $(BUILD)/damaged/top_fix/wires_$$mode.log); \
	  test -n "$$net" || exit 1; \
	  ! WIRES_BASE=$(TOP_RESULTS)/5_4_hold.odb WIRES_REVISED=$(BUILD)/damaged/top_fix/wires_$$mode.odb \
	    WIRES_ALLOWED=$(TOP_FIX_REPORTS)/5_5_fix_nets.txt WIRES_REPORT=$(BUILD)/damaged/top_fix/wires_$$mode.rpt \
	    WIRES_CLOCK_ALLOWED=$(TOP_FIX_REPORTS)/5_5_fix_clock_nets.txt \
	    $(OPENROAD_SCRIPT) flow/common/wire_check.tcl >> $(BUILD)/damaged/top_fix/wires_$$mode.log || exit 1; \
	  cat $(BUILD)/damaged/top_fix/wires_$$mode.log; \
	  grep -qxF "FAIL wire_check: wires changed outside the ECO: $$net" $(BUILD)/damaged/top_fix/wires_$$mode.log || exit 1; \
	done

# Synthesis of rtl/ with the layout's settings, which sign-off compares the routed top with
TOP_FIX_RESULTS = $(BUILD)/results/asap7/fpt_top/fix

top-fix-synth: $(BUILD)/fpt_top/flow.sdc $(CHANNEL_VIEWS)
	$(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/fpt_top/config.mk FLOW_VARIANT=fix RTL_FILES="$(TOP_RTL_FILES)" \
	  FLOW_SDC=$(BUILD)/fpt_top/flow.sdc synth

# The hold stage's clock wire comparison, run on its own: the stage's output must pass against
# its input, and a copy with one clock wire moved by a pitch must fail on exactly that net.
top-hold-wires-bad:
	mkdir -p $(BUILD)/damaged
	WIRES_BASE=$(TOP_RESULTS)/5_route.odb WIRES_REVISED=$(TOP_RESULTS)/5_4_hold.odb \
	  $(OPENROAD_SCRIPT) flow/common/clock_wire_check.tcl > $(BUILD)/damaged/top_clock_wires_same.log
	cat $(BUILD)/damaged/top_clock_wires_same.log
	grep -q '^PASS clock_wire_check' $(BUILD)/damaged/top_clock_wires_same.log
	: > $(BUILD)/damaged/top_clock_wires_keep.txt
	DAMAGE_IN=$(TOP_RESULTS)/5_4_hold.odb DAMAGE_OUT=$(BUILD)/damaged/top_clock_wires_shift.odb \
	  DAMAGE_MODE=shift DAMAGE_KEEP=$(BUILD)/damaged/top_clock_wires_keep.txt \
	  $(OPENROAD_SCRIPT) flow/common/wire_damage.tcl > $(BUILD)/damaged/top_clock_wires_shift.log
	net=$$(sed -n 's/^wire_damage: shift on //p' $(BUILD)/damaged/top_clock_wires_shift.log); \
	  test -n "$$net" || exit 1; \
	  ! WIRES_BASE=$(TOP_RESULTS)/5_route.odb WIRES_REVISED=$(BUILD)/damaged/top_clock_wires_shift.odb \
	    $(OPENROAD_SCRIPT) flow/common/clock_wire_check.tcl >> $(BUILD)/damaged/top_clock_wires_shift.log || exit 1; \
	  cat $(BUILD)/damaged/top_clock_wires_shift.log; \
	  grep -qxF "FAIL clock_wire_check: clock wires changed: $$net" $(BUILD)/damaged/top_clock_wires_shift.log

# Timing views of the top for integration, one session for each corner
TOP_VIEW_SDC = $(CURDIR)/flow/fpt_top/clock_func$(FLOW_GRADE).sdc $(CURDIR)/flow/fpt_top/ports.sdc

top-abstract:
	for corner in WC TC BC; do \
	  $(TOP_BACKEND) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=6_final VIEW_SDC="$(TOP_VIEW_SDC)" || exit 1; \
	done

# Hand-off views of both levels and both revisions: GDS, LEF, Liberty per corner, netlist,
# SPEF and the SDC of each mode at each grade (shift mode is the same at both). The revised
# design's results sit in flow variant base-eco.
HANDOFF = $(CURDIR)/build/handoff

handoff:
	for variant in base base-eco; do \
	  for level in fpt_channel fpt_top; do \
	    results=$(BUILD)/results/asap7/$$level/$$variant; \
	    out=$(HANDOFF)/$${variant#base-}/$$level; \
	    mkdir -p $$out; \
	    cp $$results/6_final.gds $$out/$$level.gds || exit 1; \
	    cp $$results/$$level.lef $$out/$$level.lef || exit 1; \
	    for corner in WC TC BC; do cp $$results/$${level}_$$corner.lib $$out/ || exit 1; done; \
	    cp $$results/6_final.v $$out/$$level.v || exit 1; \
	    cp $$results/6_final.spef $$out/$$level.spef || exit 1; \
	    for mode in func shift; do \
	      cat flow/$$level/clock_$$mode.sdc flow/$$level/mode_$$mode.sdc flow/$$level/drivers.sdc \
	        flow/$$level/ports.sdc > $$out/$${level}_$$mode.sdc || exit 1; \
	    done; \
	    cat flow/$$level/clock_func_1200.sdc flow/$$level/mode_func.sdc flow/$$level/drivers.sdc \
	      flow/$$level/ports.sdc > $$out/$${level}_1200_func.sdc || exit 1; \
	    cp $$out/$${level}_shift.sdc $$out/$${level}_1200_shift.sdc || exit 1; \
	  done; \
	done
	ls -l $(HANDOFF)/*/*

# Full rebuild to GDS at both levels and both revisions, the sign-off command on each level,
# revision and speed grade, and our own checks. Each stage starts once its inputs exist, so the
# revised partition and the partitions' checks run beside the top's layout, which is the
# longest path. The layout steps run one at a time with their own thread counts, and the checks
# at a lower priority. Every step runs even when an earlier check fails, and the target fails
# at the end.
.PHONY: full-signoff full-channel full-top full-eco-sources full-channel-eco full-top-eco full-handoff \
	full-top-abstract full-top-eco-abstract so-channel so-channel-1200 so-channel-eco so-channel-1200-eco so-top so-top-1200 so-top-eco \
	so-top-1200-eco checks-channel checks-channel-eco checks-top checks-top-eco

SIGNOFF_JOBS := 8
CHECKS = nice -n 10 $(MAKE) -k -j1

# Each run applies the release bars. RELEASE_FLAGS=--record writes the runs' figures to
# runs/signoff.csv instead, since a release run compares them with that file.
RELEASE_FLAGS ?= --release

signoff:
	rm -f $(BUILD)/so-top.start $(BUILD)/so-top-eco.start
	$(MAKE) -k -j$(SIGNOFF_JOBS) full-signoff SIGNOFF_FLAGS="$(RELEASE_FLAGS)"

full-signoff: full-handoff so-top so-top-1200 so-top-eco so-top-1200-eco so-channel so-channel-1200 \
	so-channel-eco so-channel-1200-eco checks-channel checks-channel-eco checks-top checks-top-eco

full-channel:
	$(MAKE) -j1 channel-route
	$(MAKE) -j1 channel-abstract CHANNEL_ABSTRACT_STAGE=6_final

full-top: full-channel
	$(MAKE) -j1 top-route CHANNEL_ABSTRACT_STAGE=6_final
	$(MAKE) -j1 top-fix-synth CHANNEL_ABSTRACT_STAGE=6_final

full-top-abstract: full-top
	$(MAKE) -j1 top-abstract CHANNEL_ABSTRACT_STAGE=6_final

full-eco-sources:
	$(MAKE) -j1 eco-sources

full-channel-eco: full-channel full-eco-sources
	$(MAKE) -j1 channel-eco-synth
	$(MAKE) -j1 channel-eco
	$(MAKE) -j1 channel-eco-abstract

full-top-eco: full-top full-channel-eco
	$(MAKE) -j1 top-eco

full-top-eco-abstract: full-top-eco
	$(MAKE) -j1 top-eco-abstract

full-handoff: full-top-abstract full-top-eco-abstract
	$(MAKE) -j1 handoff

# Sign-off runs. A top's run reads its partition's report, and the summed drops read both.
# The tops' runs go two at a time, one for each grade: four side by side took the machine out
# of memory in their first half hour, where each run takes about 11 GB (run speed-1).
so-channel: full-channel
	$(CHECKS) signoff-channel

so-channel-1200: full-channel
	$(CHECKS) signoff-channel-1200

so-channel-eco: full-channel-eco
	$(CHECKS) signoff-channel-eco

so-channel-1200-eco: full-channel-eco
	$(CHECKS) signoff-channel-1200-eco

so-top: full-top so-channel
	touch $(BUILD)/so-top.start
	$(CHECKS) signoff-top ir-sum ir-sum-bad

so-top-1200: full-top so-channel-1200
	$(CHECKS) signoff-top-1200 ir-sum-1200

so-top-eco: full-top-eco so-channel-eco so-top
	touch $(BUILD)/so-top-eco.start
	$(CHECKS) signoff-top-eco ir-sum-eco

so-top-1200-eco: full-top-eco so-channel-1200-eco so-top-1200
	$(CHECKS) signoff-top-1200-eco ir-sum-1200-eco

# Own checks, each with its bad input. The flat timing runs go one after another, since each
# takes four sessions of about 4 GB, beside two tops' sign-off runs.
checks-channel: full-channel
	$(CHECKS) channel-check channel-check-bad channel-vt-final channel-vt-bad channel-masks \
	  channel-masks-bad channel-spares channel-spares-bad channel-scan-flush channel-scan-flush-bad \
	  check-fourstate view-checks-bad

checks-channel-eco: full-channel-eco
	$(CHECKS) eco-diff-bad eco-wires-bad eco-cells-bad channel-eco-vt-final channel-eco-masks channel-eco-spares \
	  channel-eco-scan-flush fourstate-eco

checks-top: full-top
	$(CHECKS) top-check top-check-bad top-vt-final top-spares top-scan-flush top-hold-wires-bad top-fix-checks flat-hold \
	  flat-timing flat-timing-bad flat-timing-1200

checks-top-eco: full-top-eco checks-top
	$(CHECKS) top-eco-scan-flush flat-hold-eco flat-timing-eco flat-timing-1200-eco

# The flat timing waits until the pair of top sign-off runs beside it has run FLAT_HOLD_S
# seconds, or at most 40 minutes when the pair never starts.
FLAT_HOLD = for wait in $$(seq 120); do \
	  test -f $(1) && test $$(( $$(date +%s) - $$(stat -c %Y $(1)) )) -ge $(FLAT_HOLD_S) && break; \
	  sleep 20; \
	done

.PHONY: flat-hold flat-hold-eco

flat-hold:
	$(call FLAT_HOLD,$(BUILD)/so-top.start)

flat-hold-eco:
	$(call FLAT_HOLD,$(BUILD)/so-top-eco.start)

# Our own checks of the base design, each with its bad input
own-checks: channel-check channel-check-bad top-check top-check-bad top-fix-checks channel-vt-final top-vt-final \
	channel-vt-bad channel-masks channel-masks-bad channel-spares channel-spares-bad top-spares channel-scan-flush channel-scan-flush-bad top-scan-flush \
	check-fourstate view-checks-bad eco-diff-bad top-hold-wires-bad flat-timing flat-timing-bad flat-timing-1200 ir-sum ir-sum-bad ir-sum-1200

# Scan shift through every chain of the final netlists
channel-scan-flush:
	scripts/scan_flush/run.sh fpt_channel $(CHANNEL_RESULTS)/6_final.v

channel-scan-flush-bad:
	scripts/scan_flush/selftest.sh fpt_channel $(CHANNEL_RESULTS)/6_final.v

top-scan-flush:
	scripts/scan_flush/run.sh fpt_top $(TOP_RESULTS)/6_final.v $(CHANNEL_RESULTS)/6_final.v

# Flat timing of both levels' final netlists and parasitics, four sessions side by side, at
# each speed grade
flat-timing:
	scripts/flat_timing/run.sh

flat-timing-1200:
	FLAT_GRADE=_1200 FLAT_OUT=$(CURDIR)/build/flat_1200/report scripts/flat_timing/run.sh

flat-timing-bad:
	scripts/flat_timing/selftest.sh

# Static drop of both levels added for each rail, from the sign-off reports
ir-sum:
	tclsh scripts/ir_sum/ir_sum.tcl build/signoff/fpt_channel/report.json build/signoff/fpt_top/report.json

ir-sum-bad:
	tclsh scripts/ir_sum/selftest.tcl build/signoff/fpt_channel/report.json build/signoff/fpt_top/report.json build/ir_sum

ir-sum-1200:
	tclsh scripts/ir_sum/ir_sum.tcl build/signoff/fpt_channel_1200/report.json build/signoff/fpt_top_1200/report.json

# SLVT share of the routed levels
channel-vt-final:
	VT_DB=$(CHANNEL_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

top-vt-final:
	VT_DB=$(TOP_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

# SIGNOFF_FLAGS=--release holds each run to the release bars. Each run uses SIGNOFF_CORES cores,
# since in the full pipeline two sign-off runs go beside a layout step or the flat timing
# sessions, and with all cores each their parallel tools took the machine out of memory.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 4

# The tops' runs take 7 cores each, two at a time. With the flat timing held until they have
# run 10 minutes, past their peak of memory, a pair took 39 min against 58 at 4 cores, and the
# machine kept 8.3 GB free (run speed-2).
SIGNOFF_TOP_CORES ?= 7
FLAT_HOLD_S ?= 600

signoff-channel:
	signoff run signoff/fpt_channel.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/fpt_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

signoff-channel-1200:
	signoff run signoff/fpt_channel_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-1200:
	signoff run signoff/fpt_top_1200.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)

# Revised design sources
# The revised RTL, bench and cases are a patched copy of the base sources, which stay frozen.
# The base cases are removed before the revised ones are written, so that a run without one fails.
ECO_SOURCES := build/eco/src

.PHONY: eco-sources

eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb tests model $(ECO_SOURCES)/
	rm -rf $(ECO_SOURCES)/tests/cases $(ECO_SOURCES)/model/__pycache__
	patch -p1 -N --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(CURDIR)/eco/rtl.patch
	patch -p1 -N --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(CURDIR)/eco/bench.patch
	python3 $(ECO_SOURCES)/tests/gen_cases.py --eco

# Revised design layout
# A layout ECO on the routed base partition, under a flow variant of its own. The top stays
# the base top with the revised partition's GDS and views.
ECO_VARIANT := base-eco
ECO_THREADS := 4
CHANNEL_ECO_RESULTS = $(BUILD)/results/asap7/fpt_channel/$(ECO_VARIANT)
TOP_ECO_RESULTS = $(BUILD)/results/asap7/fpt_top/$(ECO_VARIANT)
ECO_RTL_FILES = $(call design_files,fpt_channel-eco)

.PHONY: eco eco-rtl channel-eco-synth channel-eco-diff eco-diff-bad channel-eco eco-wires-bad eco-cells-bad channel-eco-abstract \
	top-eco top-eco-abstract

eco:
	$(MAKE) channel-eco-synth
	$(MAKE) channel-eco
	$(MAKE) channel-eco-abstract
	$(MAKE) top-eco
	$(MAKE) top-eco-abstract

eco-rtl:
	rm -rf $(ECO_SOURCES)/rtl
	mkdir -p $(ECO_SOURCES)
	cp -r rtl $(ECO_SOURCES)/rtl
	patch -p1 -N --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(CURDIR)/eco/rtl.patch

CHANNEL_ECO_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/fpt_channel/config.mk FLOW_VARIANT=$(ECO_VARIANT) \
	RTL_FILES="$(ECO_RTL_FILES)" FLOW_SDC=$(BUILD)/fpt_channel/flow.sdc
CHANNEL_ECO_BACKEND = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/fpt_channel/backend.mk FLOW_VARIANT=$(ECO_VARIANT) \
	RTL_FILES="$(ECO_RTL_FILES)" FLOW_SDC=$(BUILD)/fpt_channel/flow.sdc

# Synthesis of the patched RTL with the base settings
channel-eco-synth: eco-rtl $(BUILD)/fpt_channel/flow.sdc
	$(CHANNEL_ECO_FLOW) synth

# Registers whose next state changes, by function, and the patch that copies their new
# D-input cones into the routed database. Exactly the four mask registers may change.
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_*))) \
	$(NLDM)/fakeregfile_128x64.lib
ECO_REGISTERS = $(foreach bin,0 1 2 3,'u_clutter/background_mask[$(bin)]')
NETLIST_DIFF = python3 flow/common/netlist_diff.py --top fpt_channel --liberty $(ECO_LIBERTY) --expect $(ECO_REGISTERS)
ECO_PATCH = $(BUILD)/eco/patch.tcl

channel-eco-diff:
	$(NETLIST_DIFF) --base $(CHANNEL_RESULTS)/1_2_yosys.v --revised $(CHANNEL_ECO_RESULTS)/1_2_yosys.v \
	  --work $(BUILD)/eco/diff --patch $(ECO_PATCH)

# The comparison must stop on a fifth changed register (bg_wen tied to the clock in a copy of
# the patched netlist) and on two equal netlists.
eco-diff-bad:
	mkdir -p $(BUILD)/damaged
	sed -e '/\\bg_wen\$$_/,/);/s/\.D([^)]*)/.D(clk)/' $(CHANNEL_ECO_RESULTS)/1_2_yosys.v > $(BUILD)/damaged/eco_1_2_yosys.v
	! $(NETLIST_DIFF) --base $(CHANNEL_RESULTS)/1_2_yosys.v --revised $(BUILD)/damaged/eco_1_2_yosys.v \
	  --work $(BUILD)/damaged/eco_diff > $(BUILD)/damaged/eco_diff.log
	cat $(BUILD)/damaged/eco_diff.log
	grep -q '^FAIL netlist_diff: .*(extra: u_clutter/bg_wen;' $(BUILD)/damaged/eco_diff.log
	! $(NETLIST_DIFF) --base $(CHANNEL_RESULTS)/1_2_yosys.v --revised $(CHANNEL_RESULTS)/1_2_yosys.v \
	  --work $(BUILD)/damaged/eco_diff_same > $(BUILD)/damaged/eco_diff_same.log
	cat $(BUILD)/damaged/eco_diff_same.log
	grep -q '^FAIL netlist_diff: no register changes' $(BUILD)/damaged/eco_diff_same.log

# The ECO stage routes with a fixed thread count, so that a rebuild gives the same wires.
channel-eco: channel-eco-diff
	$(CHANNEL_ECO_BACKEND) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/fpt_channel/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_BASE=$(CHANNEL_RESULTS) ECO_PATCH=$(ECO_PATCH)
	$(CHANNEL_ECO_BACKEND) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/fpt_channel/eco_check.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_check ECO_BASE=$(CHANNEL_RESULTS)
	$(CHANNEL_ECO_BACKEND) NUM_CORES=$(ECO_THREADS) do-6_report do-gds

# The ECO stage's cell comparison must stop on a copy of its routed database with one fill cell
# moved by a site.
eco-cells-bad:
	mkdir -p $(BUILD)/damaged/eco_cells
	DAMAGE_IN=$(CHANNEL_ECO_RESULTS)/6_0_eco.odb DAMAGE_OUT=$(BUILD)/damaged/eco_cells/6_0_eco.odb \
	  $(OPENROAD_SCRIPT) scripts/damage_eco_cells.tcl > $(BUILD)/damaged/eco_cells.log
	! $(CHANNEL_ECO_BACKEND) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/fpt_channel/eco_check.tcl \
	  RUN_LOG_NAME_STEM=eco_cells_bad ECO_BASE=$(CHANNEL_RESULTS) ECO_ROUTED=$(BUILD)/damaged/eco_cells/6_0_eco.odb \
	  ECO_OUT=$(BUILD)/damaged/eco_cells/6_1_fill.odb ECO_CHECK_REPORTS=$(BUILD)/damaged/eco_cells \
	  >> $(BUILD)/damaged/eco_cells.log 2>&1
	grep 'ECO: not a metal-only change' $(BUILD)/damaged/eco_cells.log
	net=$$(sed -n 's/^damage_eco_cells: moved //p' $(BUILD)/damaged/eco_cells.log); \
	  grep -qF "ECO: not a metal-only change: $$net changed" $(BUILD)/damaged/eco_cells.log

# The wire comparison of the ECO stage, run on its own: the revised database must pass, and
# copies with one clock wire moved by a pitch or one signal net's wire removed must fail on
# exactly that net. The nets that the ECO may change are listed by the stage.
CHANNEL_ECO_REPORTS = $(BUILD)/reports/asap7/fpt_channel/$(ECO_VARIANT)
OPENROAD_SCRIPT = openroad -no_init -no_splash -threads 1 -exit

eco-wires-bad:
	mkdir -p $(BUILD)/damaged
	WIRES_BASE=$(CHANNEL_RESULTS)/6_final.odb WIRES_REVISED=$(CHANNEL_ECO_RESULTS)/6_final.odb \
	  WIRES_ALLOWED=$(CHANNEL_ECO_REPORTS)/6_0_eco_nets.txt WIRES_REPORT=$(BUILD)/damaged/eco_wires_same.rpt \
	  $(OPENROAD_SCRIPT) flow/common/wire_check.tcl > $(BUILD)/damaged/eco_wires_same.log
	grep -q '^PASS wire_check' $(BUILD)/damaged/eco_wires_same.log
	for mode in shift destroy; do \
	  DAMAGE_IN=$(CHANNEL_ECO_RESULTS)/6_final.odb DAMAGE_OUT=$(BUILD)/damaged/eco_wires_$$mode.odb \
	    DAMAGE_MODE=$$mode DAMAGE_KEEP=$(CHANNEL_ECO_REPORTS)/6_0_eco_nets.txt \
	    $(OPENROAD_SCRIPT) flow/common/wire_damage.tcl > $(BUILD)/damaged/eco_wires_$$mode.log || exit 1; \
	  net=$$(sed -n 's/^wire_damage: [a-z]* on //p' $(BUILD)/damaged/eco_wires_$$mode.log); \
	  ! WIRES_BASE=$(CHANNEL_RESULTS)/6_final.odb WIRES_REVISED=$(BUILD)/damaged/eco_wires_$$mode.odb \
	    WIRES_ALLOWED=$(CHANNEL_ECO_REPORTS)/6_0_eco_nets.txt WIRES_REPORT=$(BUILD)/damaged/eco_wires_$$mode.rpt \
	    $(OPENROAD_SCRIPT) flow/common/wire_check.tcl >> $(BUILD)/damaged/eco_wires_$$mode.log || exit 1; \
	  cat $(BUILD)/damaged/eco_wires_$$mode.log; \
	  grep -qxF "FAIL wire_check: wires changed outside the ECO: $$net" $(BUILD)/damaged/eco_wires_$$mode.log || exit 1; \
	done

# Timing views and LEF of the revised partition, one session for each corner
channel-eco-abstract:
	for corner in WC TC BC; do \
	  $(CHANNEL_ECO_BACKEND) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=6_final VIEW_SDC="$(CHANNEL_VIEW_SDC)" || exit 1; \
	done

# The revised top is the frozen base top. Only its GDS is streamed again, from the same DEF
# with the revised partition's GDS in place of the base one.
TOP_ECO_BACKEND = $(TOP_BACKEND) FLOW_VARIANT=$(ECO_VARIANT) CHANNEL_VIEWS=$(CHANNEL_ECO_RESULTS)

top-eco:
	mkdir -p $(TOP_ECO_RESULTS) $(BUILD)/logs/asap7/fpt_top/$(ECO_VARIANT)
	cd $(TOP_RESULTS) && cp 1_2_yosys.v 6_1_fill.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef $(TOP_ECO_RESULTS)/
	$(TOP_ECO_BACKEND) do-gds

top-eco-abstract:
	for corner in WC TC BC; do \
	  $(TOP_ECO_BACKEND) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=6_final VIEW_SDC="$(TOP_VIEW_SDC)" || exit 1; \
	done

.PHONY: own-checks-eco channel-eco-vt-final channel-eco-masks channel-eco-scan-flush top-eco-scan-flush \
	flat-timing-eco ir-sum-eco fourstate-eco signoff-channel-eco signoff-top-eco

# Our own checks on the revised design's netlists, as for the base design. The top's netlist and
# database are the base ones, so only the checks that read the partition run again.
OWN_CHECKS_ECO_OTHER := channel-eco-vt-final channel-eco-masks channel-eco-spares channel-eco-scan-flush top-eco-scan-flush \
	fourstate-eco eco-wires-bad eco-cells-bad
own-checks-eco: $(OWN_CHECKS_ECO_OTHER) flat-timing-eco flat-timing-1200-eco ir-sum-eco ir-sum-1200-eco

channel-eco-vt-final:
	VT_DB=$(CHANNEL_ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

channel-eco-masks:
	MASK_DB=$(CHANNEL_ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/check_mask_registers.tcl

channel-eco-scan-flush:
	BUILD_DIR=$(CURDIR)/build/scan_flush_eco scripts/scan_flush/run.sh fpt_channel $(CHANNEL_ECO_RESULTS)/6_final.v

top-eco-scan-flush:
	BUILD_DIR=$(CURDIR)/build/scan_flush_eco scripts/scan_flush/run.sh fpt_top $(TOP_ECO_RESULTS)/6_final.v \
	  $(CHANNEL_ECO_RESULTS)/6_final.v

FLAT_ECO = FLAT_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	FLAT_PARTITION_NETLIST=$(CHANNEL_ECO_RESULTS)/6_final.v FLAT_PARTITION_SPEF=$(CHANNEL_ECO_RESULTS)/6_final.spef

flat-timing-eco:
	$(FLAT_ECO) FLAT_OUT=$(CURDIR)/build/flat_eco/report scripts/flat_timing/run.sh

flat-timing-1200-eco:
	$(FLAT_ECO) FLAT_GRADE=_1200 FLAT_OUT=$(CURDIR)/build/flat_1200_eco/report scripts/flat_timing/run.sh

ir-sum-eco:
	tclsh scripts/ir_sum/ir_sum.tcl build/signoff/fpt_channel-eco/report.json build/signoff/fpt_top-eco/report.json

ir-sum-1200-eco:
	tclsh scripts/ir_sum/ir_sum.tcl build/signoff/fpt_channel_1200-eco/report.json build/signoff/fpt_top_1200-eco/report.json

fourstate-eco:
	RTL_DIR=$(CURDIR)/$(ECO_SOURCES)/rtl BUILD_DIR=$(CURDIR)/build/fourstate_eco scripts/fourstate/run.sh

signoff-channel-eco:
	signoff run signoff/fpt_channel.toml -D rev=-eco -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-eco:
	signoff run signoff/fpt_top.toml -D rev=-eco -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

signoff-channel-1200-eco:
	signoff run signoff/fpt_channel_1200.toml -D rev=-eco -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-1200-eco:
	signoff run signoff/fpt_top_1200.toml -D rev=-eco -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)
