DESIGN ?= hde
# GRADE=hde_937 runs the stages on the 937.5 MHz speed grade, with its sources and constraints (flow/hde_937.mk)
GRADE ?=
SDC_PREFIX := $(or $(GRADE),hde)
FLOW_HOME ?= /opt/orfs/flow
# the folder and constraints follow GRADE; they are exported to the tools, so a sub-make with another GRADE would
# inherit the caller's through its environment, and only the command line may set them
ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR := build/$(SDC_PREFIX)
endif
KIT_DIR ?= build/kit
FLOW_DIR := flow
ifneq ($(origin SDC_FILE),command line)
SDC_FILE := constraints/$(SDC_PREFIX)_flow.sdc
endif
ifneq ($(origin FUNC_SDC_FILE),command line)
FUNC_SDC_FILE := constraints/$(SDC_PREFIX)_func.sdc
endif
SDC_INPUTS := $(sort $(wildcard constraints/*.sdc))
# the constraints that the layout stages read: the flow's file and those it sources; a sign-off mode's own file is no
# input of the layout
FLOW_SDC_INPUTS := $(SDC_FILE) $(filter-out $(SDC_FILE),constraints/hde_flow.sdc) constraints/hde_operation.sdc \
  constraints/hde_common.sdc constraints/hde_crossing.sdc
RTL_FILES ?= rtl/hde_pkg.sv $(filter-out rtl/hde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PYTHON ?= python3
# committed hand-off views, and the scratch folder of the checks' failing cases
VIEWS_DIR ?= views
F3_DIR ?= build/f3

include $(FLOW_DIR)/config.mk

KIT_TCL := $(KIT_DIR)/kit.tcl
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads 4 -exit
STAGE := $(PYTHON) scripts/stage.py --build $(BUILD_DIR)

export DESIGN FLOW_HOME BUILD_DIR KIT_DIR KIT_TCL FLOW_DIR SDC_FILE FUNC_SDC_FILE RTL_FILES
export CLOCK_PERIOD_PS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
export MIN_BUF_CELL_AND_PORTS DFF_LIB DONT_USE_CELLS
export CORE_UTILISATION DIE_SIZE_UM DIE_ASPECT CORE_MARGIN_UM WEST_BAND_UM CHANNEL_UM MACRO_HALO_UM MIN_CHANNEL_UM TAP_DISTANCE_UM
PDN_ENV := PDN_REGION_UM PDN_REGION_NETS PDN_REGION_M5_PITCH_UM PDN_REGION_M6_PITCH_UM FEED_ORIGIN_UM FEED_PITCH_UM M7_STRAP_WIDTH_UM M6_STRAP_WIDTH_UM M6_STRAP_SPACING_UM M6_STRAP_PITCH_UM \
  M6_STRAP_OFFSET_UM M5_STRAP_WIDTH_UM M5_STRAP_SPACING_UM M5_STRAP_PITCH_UM M5_STRAP_OFFSET_UM
export $(PDN_ENV) M7_SHARE_LIMIT_PCT
export PLACE_DENSITY PLACE_SETUP_MARGIN_PS

SYNTH_ENV := DESIGN RTL_FILES CLOCK_PERIOD_PS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL_AND_PORT \
  TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS DFF_LIB DONT_USE_CELLS
FLOORPLAN_ENV := CORE_UTILISATION DIE_SIZE_UM DIE_ASPECT CORE_MARGIN_UM WEST_BAND_UM CHANNEL_UM MACRO_HALO_UM \
  MIN_CHANNEL_UM TAP_DISTANCE_UM $(PDN_ENV)
PLACE_ENV := PLACE_DENSITY

.PHONY: all kit bench-source synth floorplan pdn scan gpl place path-classes ci-flow check-floorplan test-checks picture times clean

all: place

kit:
	@$(STAGE) kit --inputs scripts/stack.py --outputs $(KIT_TCL) -- $(PYTHON) scripts/stack.py --kit $(KIT_DIR)

# the testbench with the project's additions in tb/hde_tb.patch, which every configuration's source copy also takes
BENCH_DIR := build/bench
bench-source:
	@mkdir -p $(BENCH_DIR)
	@$(PYTHON) scripts/stage.py --build $(BENCH_DIR) bench-source --inputs tb/hde_tb.sv tb/hde_tb.patch \
	  --outputs $(BENCH_DIR)/tb/hde_tb.sv \
	  -- sh -c 'rm -rf $(BENCH_DIR)/tb && mkdir -p $(BENCH_DIR)/tb && cp tb/hde_tb.sv $(BENCH_DIR)/tb/ && \
	  patch -p1 -s --no-backup-if-mismatch -d $(BENCH_DIR) -i $(abspath tb/hde_tb.patch)'

synth: kit
	@mkdir -p $(BUILD_DIR)/reports
	@$(STAGE) synth --inputs $(FLOW_DIR)/synth.tcl $(KIT_TCL) $(RTL_FILES) --env $(SYNTH_ENV) \
	  --outputs $(BUILD_DIR)/1_synth.v -- yosys -c $(FLOW_DIR)/synth.tcl
	@cp $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/synth.v
	@grep -A3 "Number of cells" $(BUILD_DIR)/reports/synth_stat.txt | head -4

floorplan: synth
	@$(STAGE) floorplan --inputs $(FLOW_DIR)/read_design.tcl $(FLOW_DIR)/floorplan.tcl scripts/floorplan.py \
	  scripts/pins.py $(KIT_TCL) $(FLOW_SDC_INPUTS) $(BUILD_DIR)/1_synth.v --env $(FLOORPLAN_ENV) \
	  --outputs $(BUILD_DIR)/2_floorplan.odb -- sh -c '$(OPENROAD) $(FLOW_DIR)/floorplan.tcl && \
	  $(OPENROAD_PYTHON) scripts/floorplan.py $(BUILD_DIR)/2_1_init.odb $(BUILD_DIR)/2_floorplan.odb'

pdn: floorplan
	@$(STAGE) pdn --inputs $(FLOW_DIR)/read_design.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_region.tcl scripts/feed_points.py \
	  scripts/m7_share.py $(BUILD_DIR)/2_floorplan.odb --env $(PDN_ENV) \
	  --outputs $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/feed_points.txt -- sh -c '$(OPENROAD) $(FLOW_DIR)/pdn.tcl && \
	  $(OPENROAD_PYTHON) scripts/feed_points.py $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/feed_points.txt && \
	  $(OPENROAD_PYTHON) scripts/m7_share.py $(BUILD_DIR)/3_pdn.odb'

scan: pdn
	@$(STAGE) scan --inputs scripts/scan.py $(BUILD_DIR)/3_pdn.odb \
	  --outputs $(BUILD_DIR)/4_scan.odb -- $(OPENROAD_PYTHON) scripts/scan.py $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/4_scan.odb

gpl: scan
	@$(STAGE) gpl --inputs $(FLOW_DIR)/read_design.tcl $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/global_place.tcl $(KIT_TCL) \
	  $(FLOW_SDC_INPUTS) $(BUILD_DIR)/4_scan.odb --env $(PLACE_ENV) \
	  --outputs $(BUILD_DIR)/5_gpl.odb -- $(OPENROAD) $(FLOW_DIR)/global_place.tcl

place: gpl
	@$(STAGE) place --inputs $(FLOW_DIR)/read_design.tcl $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/place.tcl $(KIT_TCL) \
	  $(FLOW_SDC_INPUTS) $(BUILD_DIR)/5_gpl.odb --env PLACE_SETUP_MARGIN_PS \
	  --outputs $(BUILD_DIR)/6_place.odb -- $(OPENROAD) $(FLOW_DIR)/place.tcl
	@$(STAGE) report-func --inputs $(FLOW_DIR)/report_func.tcl $(FLOW_DIR)/timing.tcl $(FLOW_SDC_INPUTS) $(FUNC_SDC_FILE) \
	  $(BUILD_DIR)/6_place.odb --outputs $(BUILD_DIR)/reports/place_func_summary.txt \
	  -- $(OPENROAD) $(FLOW_DIR)/report_func.tcl
	@cat $(BUILD_DIR)/reports/place_summary.txt $(BUILD_DIR)/reports/place_func_summary.txt

# the worst placed setup path of each class in func at SS: internal, SRAM read and write, each interface, the crossings
path-classes: place
	@PATH_CLASSES_DB=$(BUILD_DIR)/6_place.odb PATH_CLASSES_OUT=$(BUILD_DIR)/reports/place_classes.txt \
	  $(OPENROAD) $(FLOW_DIR)/path_classes.tcl > $(BUILD_DIR)/logs/path_classes.log 2>&1 || { tail -5 $(BUILD_DIR)/logs/path_classes.log; exit 1; }
	@cat $(BUILD_DIR)/reports/place_classes.txt

CHECK_FLOORPLAN = $(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.odb \
  $(if $(FLOORPLAN_REFERENCE_LEF),--reference-lef $(FLOORPLAN_REFERENCE_LEF))

check-floorplan: place
	$(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/6_place.odb --legal

ci-flow: gpl
	@$(STAGE) ci-power --inputs $(FLOW_DIR)/ci_power.tcl $(BUILD_DIR)/4_scan.odb -- $(OPENROAD) $(FLOW_DIR)/ci_power.tcl
	@$(STAGE) ci-checks --inputs $(FLOW_DIR)/ci_checks.tcl $(FLOW_DIR)/timing.tcl $(SDC_INPUTS) $(BUILD_DIR)/5_gpl.odb \
	  -- $(OPENROAD) $(FLOW_DIR)/ci_checks.tcl
	$(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/5_gpl.odb
	$(OPENROAD_PYTHON) scripts/m7_share.py $(BUILD_DIR)/5_gpl.odb
	@cat $(BUILD_DIR)/logs/times.txt

# each own check is shown failing on a bad copy of the database
test-checks: gpl
	@mkdir -p $(BUILD_DIR)/tests
	$(OPENROAD_PYTHON) tests/cases/pin_wrong_edge.py $(BUILD_DIR)/5_gpl.odb $(BUILD_DIR)/tests/pin_wrong_edge.odb
	@if $(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/tests/pin_wrong_edge.odb; then \
	  echo "test-checks: check_floorplan passed a pin on the wrong edge"; exit 1; \
	else echo "test-checks: check_floorplan failed on the moved pin, as it must"; fi
	$(OPENROAD_PYTHON) tests/cases/m7_dense_straps.py $(BUILD_DIR)/5_gpl.odb $(BUILD_DIR)/tests/m7_dense_straps.odb
	@if $(OPENROAD_PYTHON) scripts/m7_share.py $(BUILD_DIR)/tests/m7_dense_straps.odb; then \
	  echo "test-checks: m7_share passed dense straps"; exit 1; \
	else echo "test-checks: m7_share failed on the dense straps, as it must"; fi
	@if SDC_FILE=tests/cases/missing_port.sdc $(OPENROAD) $(FLOW_DIR)/ci_checks.tcl > $(BUILD_DIR)/tests/missing_port.log 2>&1; then \
	  echo "test-checks: the flow read a constraint on a missing port"; exit 1; \
	else grep "names objects" $(BUILD_DIR)/tests/missing_port.log; \
	  echo "test-checks: the flow stopped on the missing port, as it must"; fi

# the chains of a stitched database, each on one clock; must fail on a pclk flop clocked from clk_core's tree
SCAN_CHECK_DB ?= $(BUILD_DIR)/7_scan.odb

check-scan-chains: stitch
	$(CHECK_FLOORPLAN) --placed $(SCAN_CHECK_DB) --legal $(SPARE_CHECK)

test-scan-chains: stitch
	@mkdir -p $(BUILD_DIR)/tests
	$(OPENROAD_PYTHON) tests/cases/chain_two_clocks.py $(BUILD_DIR)/7_scan.odb $(BUILD_DIR)/tests/chain_two_clocks.odb
	@if $(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/tests/chain_two_clocks.odb --legal > $(BUILD_DIR)/tests/chain_two_clocks.log; then \
	  echo "test-scan-chains: check_floorplan passed a chain with two clocks"; exit 1; \
	else grep "FAIL: every scan chain" $(BUILD_DIR)/tests/chain_two_clocks.log; \
	  echo "test-scan-chains: check_floorplan failed on the chain with two clocks, as it must"; fi

PICTURE ?= runs/$(SDC_PREFIX)_layout.png
export PICTURE

picture: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/picture.tcl

include flow/scan.mk

times:
	@cat $(BUILD_DIR)/logs/times.txt

clean:
	rm -rf $(BUILD_DIR)
include flow/backend.mk
include flow/eco1.mk
include flow/hde_937.mk
include flow/eco2.mk flow/eco2_edit.mk flow/eco2_finish.mk

# a grade's settings come last, so that they win over those of every stage
ifneq ($(GRADE),)
include $(FLOW_DIR)/$(GRADE)_config.mk
endif
