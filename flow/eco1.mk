# ECO 1 on the routed database of release 1.1: the patched sources are synthesised by the frozen synthesis script,
# and the new logic is copied into build/hde/final.odb, repaired, routed incrementally and finished in ECO_DIR
ECO_DIR ?= build/eco1
ECO_PATCH ?= eco/eco1.patch
ECO_CHANGED ?= eco/eco1_changed.txt
ECO_STAGE := $(PYTHON) scripts/stage.py --build $(ECO_DIR)
ECO_SOURCES := $(sort $(shell find rtl tb model -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null))
# evaluated when used, since the patched copy may not exist when the makefile is read
ECO_RTL_FILES = $(ECO_DIR)/src/rtl/hde_pkg.sv \
  $(filter-out %/hde_pkg.sv,$(sort $(shell ls $(ECO_DIR)/src/rtl/*.sv 2>/dev/null)))

# the release database and the files that the stages read from it
ECO_START := $(BUILD_DIR)/final.odb
ECO_START_FILES := $(ECO_START) $(BUILD_DIR)/final.spef $(BUILD_DIR)/scan_chains.json

# new clock sinks on one leaf, and the SS clock-pin slew that a leaf may reach with them on placement parasitics,
# 3 ps under the flow's CTS_LEAF_SLEW_PS for the difference that routing makes
ECO_LEAF_SINKS = 2
ECO_LEAF_SLEW_PS = 52
ECO_HOLD_CELL = $(PORT_HOLD_CELL)
# a release net that feeds more new pins than this feeds them through one new buffer
ECO_TAP_LOADS = 2
ECO_TAP_CELL = BUFx2_ASAP7_75t_L
export ECO_LEAF_SINKS ECO_LEAF_SLEW_PS ECO_HOLD_CELL ECO_TAP_LOADS ECO_TAP_CELL
ECO_ENV := env BUILD_DIR=$(ECO_DIR)
ECO_TCL := $(BACKEND_TCL) $(FLOW_DIR)/eco1_common.tcl

.PHONY: eco1-source eco1-synth eco1-edit eco1-repair eco1-route eco1-eco eco1-final eco1-gds eco1-checks

eco1-source:
	@mkdir -p $(ECO_DIR)
	@$(ECO_STAGE) eco1-source --inputs $(ECO_PATCH) $(ECO_SOURCES) --outputs $(ECO_DIR)/src/rtl/hde.sv \
	  -- sh -c 'rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src && cp -r rtl tb model $(ECO_DIR)/src/ && \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/src -i $(abspath tb/hde_tb.patch) && \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/src -i $(abspath $(ECO_PATCH))'

eco1-synth: kit eco1-source
	@mkdir -p $(ECO_DIR)/reports
	@$(ECO_STAGE) eco1-synth --inputs $(FLOW_DIR)/synth.tcl $(KIT_TCL) $(ECO_RTL_FILES) \
	  --env $(filter-out RTL_FILES,$(SYNTH_ENV)) --outputs $(ECO_DIR)/1_synth.v \
	  -- env BUILD_DIR=$(ECO_DIR) RTL_FILES='$(ECO_RTL_FILES)' yosys -c $(FLOW_DIR)/synth.tcl
	@cp $(ECO_DIR)/1_synth.v $(ECO_DIR)/synth.v
	@grep -A3 "Number of cells" $(ECO_DIR)/reports/synth_stat.txt | head -4

eco1-edit: eco1-synth
	@$(ECO_STAGE) eco1-edit --inputs scripts/eco1_edit.py $(FLOW_DIR)/eco1_leaves.tcl $(FLOW_DIR)/eco1_slews.tcl \
	  $(FLOW_DIR)/timing.tcl $(KIT_TCL) \
	  $(FLOW_SDC_INPUTS) $(ECO_CHANGED) $(ECO_START_FILES) $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v \
	  --env ECO_LEAF_SINKS ECO_LEAF_SLEW_PS ECO_HOLD_CELL ECO_TAP_LOADS ECO_TAP_CELL \
	  --outputs $(ECO_DIR)/eco1_edit.odb $(ECO_DIR)/scan_chains.json $(ECO_DIR)/reports/eco1_edit.txt \
	  $(ECO_DIR)/reports/eco1_removed.txt $(ECO_DIR)/reports/eco1_nets.txt \
	  -- sh -c 'ECO_START=$(ECO_START) ECO_START_SPEF=$(BUILD_DIR)/final.spef ECO_LEAVES=$(ECO_DIR)/reports/eco1_leaves.txt \
	  $(OPENROAD) $(FLOW_DIR)/eco1_leaves.tcl && \
	  $(OPENROAD_PYTHON) scripts/eco1_edit.py $(ECO_START) $(ECO_DIR)/eco1_edit.odb --netlist $(ECO_DIR)/1_synth.v \
	  --reference $(BUILD_DIR)/1_synth.v --changed $(ECO_CHANGED) --chains $(BUILD_DIR)/scan_chains.json \
	  --new-chains $(ECO_DIR)/scan_chains.json --leaves $(ECO_DIR)/reports/eco1_leaves.txt \
	  --leaf-sinks $(ECO_LEAF_SINKS) --leaf-slew-ps $(ECO_LEAF_SLEW_PS) --hold-cell $(ECO_HOLD_CELL) \
	  --tap-cell $(ECO_TAP_CELL) --tap-loads $(ECO_TAP_LOADS) --slews $(FLOW_DIR)/eco1_slews.tcl \
	  --report $(ECO_DIR)/reports/eco1_edit.txt --removed $(ECO_DIR)/reports/eco1_removed.txt \
	  --nets $(ECO_DIR)/reports/eco1_nets.txt'
	@sed -n '/^flop chain/q;p' $(ECO_DIR)/reports/eco1_edit.txt

eco1-repair: eco1-edit
	@$(ECO_STAGE) eco1-repair --inputs $(ECO_TCL) $(FLOW_DIR)/eco1_repair.tcl $(ECO_DIR)/eco1_edit.odb \
	  --env $(GRT_ENV) CTS_LEAF_SLEW_PS --outputs $(ECO_DIR)/eco1_repair.odb $(ECO_DIR)/reports/eco1_repair.txt \
	  -- $(ECO_ENV) $(OPENROAD) $(FLOW_DIR)/eco1_repair.tcl
	@cat $(ECO_DIR)/reports/eco1_repair.txt

# the router starts again when it stops on DRT-1231, with the wires of the nets of the pins it named removed
ECO1_ROUTE_ATTEMPTS := rm -f $(ECO_DIR)/reports/eco1_access.txt; for attempt in 1 2 3; do \
  $(ECO_ENV) $(OPENROAD) $(FLOW_DIR)/eco1_route.tcl && exit 0; test -s $(ECO_DIR)/reports/eco1_access.txt || exit 1; \
  done; exit 1

eco1-route: eco1-repair
	@$(ECO_STAGE) eco1-route --inputs $(ECO_TCL) $(FLOW_DIR)/eco1_route.tcl $(ECO_DIR)/eco1_repair.odb \
	  --env GRT_ADJUSTMENT --outputs $(ECO_DIR)/eco1_route.odb $(ECO_DIR)/reports/eco1_route.txt \
	  -- sh -c '$(ECO1_ROUTE_ATTEMPTS)'
	@cat $(ECO_DIR)/reports/eco1_route.txt

# the repair on the routed database, as the release's repair stage runs it, with the release cells untouched
ECO1_ECO_ATTEMPTS := rm -f $(ECO_DIR)/reports/eco_access.txt; for attempt in 1 2 3; do \
  $(ECO_ENV) $(OPENROAD) $(FLOW_DIR)/eco1_eco.tcl && exit 0; test -s $(ECO_DIR)/reports/eco_access.txt || exit 1; \
  done; exit 1

eco1-eco: eco1-route
	@$(ECO_STAGE) eco1-eco --inputs $(ECO_TCL) $(FLOW_DIR)/eco1_eco.tcl $(FLOW_DIR)/hold_cells.tcl $(ECO_DIR)/eco1_route.odb \
	  --env RCX_RULES DONT_USE_CELLS HOLD_CELLS ECO_HOLD_MARGIN_PS ECO_ROUNDS HOLD_BUFFER_PCT PORT_HOLD_CELL \
	  --outputs $(ECO_DIR)/11_eco.odb $(ECO_DIR)/reports/eco1_eco.txt -- sh -c '$(ECO1_ECO_ATTEMPTS)'
	@cat $(ECO_DIR)/reports/eco_summary.txt $(ECO_DIR)/reports/eco1_eco.txt
	@grep -v _names $(ECO_DIR)/reports/eco_hold_cells.txt

eco1-final: eco1-eco
	@$(ECO_STAGE) eco1-final --inputs $(BACKEND_TCL) $(FLOW_DIR)/final.tcl $(ECO_DIR)/11_eco.odb --env FILL_CELLS RCX_RULES \
	  --outputs $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef \
	  -- $(ECO_ENV) $(OPENROAD) $(FLOW_DIR)/final.tcl
	@cat $(ECO_DIR)/reports/final_summary.txt

# the layout against release 1.1: cells added, removed, resized and moved, and the nets whose wires changed
eco1-gds: eco1-final
	@$(ECO_STAGE) eco1-gds --inputs scripts/stream_gds.py scripts/eco1_compare.py $(KIT_DIR)/asap7_m7.lyt \
	  $(ECO_DIR)/final.def $(ECO_DIR)/final.odb $(ECO_START) $(GDS_FILES) \
	  --outputs $(ECO_DIR)/final.gds $(ECO_DIR)/reports/eco1_layout.txt \
	  -- sh -c '$(PYTHON_EXE) scripts/stream_gds.py --tech $(KIT_DIR)/asap7_m7.lyt --def $(ECO_DIR)/final.def \
	  --top $(DESIGN) --gds $(GDS_FILES) --black-box "$(GDS_BLACK_BOX)" --out $(ECO_DIR)/final.gds && \
	  $(OPENROAD_PYTHON) scripts/eco1_compare.py $(ECO_START) $(ECO_DIR)/final.odb \
	  --report $(ECO_DIR)/reports/eco1_layout.txt --nets $(ECO_DIR)/reports/eco1_rerouted.txt'
	@cat $(ECO_DIR)/reports/eco1_layout.txt

# own checks on the ECO database, run straight on its files: the release's targets would rebuild the release flow
# in ECO_DIR
ECO_SCAN_WORK = build/scan/$(notdir $(ECO_DIR))

eco1-checks:
	@test -f $(ECO_DIR)/final.gds
	@status=0; \
	  $(SIM) --work $(ECO_SCAN_WORK)/shift --netlist $(ECO_DIR)/final.v shift --chains $(ECO_DIR)/scan_chains.json \
	  || status=1; \
	  $(SIM) --work $(ECO_SCAN_WORK)/reset --netlist $(ECO_DIR)/final.v reset || status=1; \
	  for corner in SS FF; do CLOCK_CORNER=$$corner CLOCK_DB=$(ECO_DIR)/final.odb \
	  CLOCK_REPORT=$(ECO_DIR)/reports/clock_report_$$corner.txt CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	  $(CLOCK_REPORT) > $(ECO_DIR)/reports/clock_report_$$corner.log || status=1; \
	  cat $(ECO_DIR)/reports/clock_report_$$corner.txt; grep "clock_report: FAIL" $(ECO_DIR)/reports/clock_report_$$corner.log; \
	  done; \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.odb --placed $(ECO_DIR)/final.odb \
	  --legal > $(ECO_DIR)/reports/check_floorplan.txt || status=1; grep -c "^pass" $(ECO_DIR)/reports/check_floorplan.txt; \
	  grep "^FAIL" $(ECO_DIR)/reports/check_floorplan.txt; \
	  $(PYTHON_EXE) scripts/check_gds_layers.py $(ECO_DIR)/final.gds --report $(ECO_DIR)/reports/gds_layers.txt || status=1; \
	  $(OPENROAD_PYTHON) scripts/slvt_share.py $(ECO_DIR)/final.odb || status=1; \
	  $(OPENROAD_PYTHON) scripts/m7_share.py $(ECO_DIR)/final.odb || status=1; \
	  echo "eco1-checks: exit $$status"; exit $$status

# sign-off's [frozen] table of the ECO, with the release cells that the edit removed as exceptions
ECO_FROZEN := $(ECO_DIR)/hde_eco1_frozen.toml

eco1-frozen: eco1-gds
	@$(PYTHON) -c 'import sys; \
	  names = [line.split()[0] for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]; \
	  print("# generated by make eco1-frozen from $(ECO_DIR)/reports/eco1_removed.txt"); \
	  print("[frozen]"); print("start = \"$$build/final.odb\""); \
	  print("keep = [\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\"]"); \
	  print("except = [" + ", ".join(chr(34) + name + chr(34) for name in names) + "]"); \
	  print("reason = \"ECO 1 keeps the pins, the outline and every placed cell of release 1.1; the exceptions are the " \
	  + str(len(names)) + " cells of the old read-mux and write-word logic that the edit left without loads and removed\"")' \
	  $(ECO_DIR)/reports/eco1_removed.txt > $(ECO_FROZEN)
	@grep -c . $(ECO_DIR)/reports/eco1_removed.txt

eco1-frozen-commit: eco1-frozen
	cp $(ECO_FROZEN) signoff/hde_eco1_frozen.toml

# hand-off views of the ECO database, written by the release's view stages in ECO_DIR
ECO_VIEWS_DIR = views/eco1

eco1-views: eco1-gds
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o gds -o final -o eco -o route views

eco1-views-commit: eco1-views
	@mkdir -p $(ECO_VIEWS_DIR)
	@cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) $(ECO_VIEWS_DIR)/
	@echo "eco1-views-commit: $(COMMITTED_VIEWS) copied to $(ECO_VIEWS_DIR)/"

# the scan chain table of the ECO database in the integration notes
eco1-integration-tables: eco1-gds
	$(OPENROAD_PYTHON) scripts/integration_tables.py $(ECO_DIR)/final.odb doc/integration.rst "eco1 scan chain table"

# sign-off's reference for equivalence: release 1.1's synthesised netlist with the cones of the listed and new
# registers taken from the patched synthesis, so that every other register is compared with the logic it already has
ECO_REFERENCE := $(ECO_DIR)/reference.v
ECO_LIBERTY = $(sort $(wildcard $(KIT_DIR)/lib/*_SS_*.lib)) $(KIT_DIR)/lib/fakeram_256x64.lib
SPLICE = $(PYTHON) scripts/splice_reference.py $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v --changed $(ECO_CHANGED) \
  --liberty $(ECO_LIBERTY)

.PHONY: eco1-reference test-eco1-reference

eco1-reference: eco1-synth
	@$(ECO_STAGE) eco1-reference --inputs scripts/splice_reference.py $(ECO_CHANGED) $(BUILD_DIR)/1_synth.v \
	  $(ECO_DIR)/1_synth.v $(ECO_LIBERTY) --outputs $(ECO_REFERENCE) $(ECO_DIR)/reports/eco1_reference.txt \
	  -- $(SPLICE) --out $(ECO_REFERENCE) --report $(ECO_DIR)/reports/eco1_reference.txt
	@sed -n "/^spliced register/q;p" $(ECO_DIR)/reports/eco1_reference.txt

# make signoff builds the ECO's sign-off inputs through the frozen table
eco1-frozen: eco1-reference

# must fail: the reference with one listed register left out, which then keeps its release logic, has to differ
# from the ECO database on that register alone
ECO_REFERENCE_TEST_DIR ?= build/eco1-ref
ECO_REFERENCE_TEST_OUT ?= build/signoff/hde_eco1.equiv_bad
ECO_LEFT_OUT ?= u_apb.held_rdata[31]_reg

test-eco1-reference: eco1-reference
	@mkdir -p $(ECO_REFERENCE_TEST_DIR)
	@$(SPLICE) --leave-out '$(ECO_LEFT_OUT)' --out $(ECO_REFERENCE_TEST_DIR)/reference_bad.v \
	  --report $(ECO_REFERENCE_TEST_DIR)/reference_bad.txt
	@signoff run signoff/hde_eco1.toml --only equiv -D reference=$(ECO_REFERENCE_TEST_DIR)/reference_bad.v \
	  --out $(ECO_REFERENCE_TEST_OUT) -j 4 > $(ECO_REFERENCE_TEST_DIR)/signoff_bad.log 2>&1; \
	  tail -n 1 $(ECO_REFERENCE_TEST_DIR)/signoff_bad.log
	@test -f $(ECO_REFERENCE_TEST_OUT)/equiv/points.txt || { echo "test-eco1-reference: no points.txt"; exit 1; }
	@cat $(ECO_REFERENCE_TEST_OUT)/equiv/points.txt
	@differs=$$(grep -c '^differs registers ' $(ECO_REFERENCE_TEST_OUT)/equiv/points.txt); \
	  if grep -qxF 'differs registers $(ECO_LEFT_OUT)' $(ECO_REFERENCE_TEST_OUT)/equiv/points.txt && [ "$$differs" = 1 ]; \
	  then echo "test-eco1-reference: equiv failed as it must, on $(ECO_LEFT_OUT) alone"; \
	  else echo "test-eco1-reference: equiv did not fail on $(ECO_LEFT_OUT) alone"; exit 1; fi

# worst setup at SS and hold at FF into and out of the new and rebuilt registers, in each mode, one corner a session
eco1-new-paths:
	@rm -f $(ECO_DIR)/reports/eco1_new_paths.txt
	@for mode in func shift capture; do for corner in slow fast; do \
	  BUILD_DIR=$(ECO_DIR) TIMING_CORNER=$$corner WORST_MODE=$$mode SDC_FILE=constraints/hde_$$mode.sdc \
	  ECO_EDIT_REPORT=$(ECO_DIR)/reports/eco1_edit.txt ECO_CHANGED=$(ECO_CHANGED) \
	  NEW_PATHS_OUT=$(ECO_DIR)/reports/new_paths_$${mode}_$$corner.txt $(OPENROAD) $(FLOW_DIR)/eco1_new_paths.tcl \
	  > $(ECO_DIR)/logs/new_paths_$${mode}_$$corner.log 2>&1 || { tail -5 $(ECO_DIR)/logs/new_paths_$${mode}_$$corner.log; exit 1; }; \
	  cat $(ECO_DIR)/reports/new_paths_$${mode}_$$corner.txt >> $(ECO_DIR)/reports/eco1_new_paths.txt; done; done
	@cat $(ECO_DIR)/reports/eco1_new_paths.txt

# the layout picture of the ECO database, with the cells that ECO 1 added highlighted
ECO_PICTURE ?= runs/hde_eco1_routed.png
eco1-picture: eco1-gds
	BUILD_DIR=$(BUILD_DIR) ECO_DIR=$(ECO_DIR) PICTURE=$(abspath $(ECO_PICTURE)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui \
	  $(FLOW_DIR)/eco1_picture.tcl

# the bench's ecc run at five clk_core periods and two pclk phases, on release 1.2's and the grade's sources, each
# also with the two faults of the ECC_ERROR clear, which must fail at every point; sign-off runs the bench at one
# clock only
CLOCK_RATIOS_DIR ?= build/clock_ratios
.PHONY: clock-ratios
clock-ratios: eco1-source grade-source
	@$(PYTHON) scripts/clock_ratios.py --design eco/hde_eco1.json --work $(CLOCK_RATIOS_DIR) --tree release_1.2=$(ECO_DIR)/src \
	  --tree grade=$(GRADE_BUILD)/src --fault tests/cases/eco1_capture_wins.patch \
	  --fault tests/cases/eco1_dropped_clear.patch > $(CLOCK_RATIOS_DIR).txt 2>&1; \
	  status=$$?; cat $(CLOCK_RATIOS_DIR).txt; exit $$status
