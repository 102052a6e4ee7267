# clock tree
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_L
PORT_BUFFER = BUFx2_ASAP7_75t_L
CTS_BALANCE_PS = 20
# gated branches later than this behind the free registers get the widest buffer ahead of their gates (empty: none)
CTS_LATE_GATE_PS =
# clock gates whose flops span more than this (width plus height, um) get a copy for each part: a replay entry's
# flops cover the core, and the far leaves of its gate's first-level net reached 64.4 ps of clock-pin slew at TT
# (run 33, over sign-off's 60 ps) and 94 ps of wire delay
CTS_GATE_SPAN_UM = 120
# the buffer that each SRAM clock pin of 25 fF gets on the register tree
CTS_SRAM_BUFFER = BUFx12_ASAP7_75t_L
# clock gates: the tree builder clusters them as macros, four to a leaf by default, which gave the trunk to the gates
# three levels; below each gate the leaf buffers hang on one level of first-level buffers, widened past 10 leaves
CTS_GATE_CLUSTER_SIZE = 8
CTS_GATE_CLUSTER_UM = 150
CTS_WIDE_BUFFER = BUFx24_ASAP7_75t_L
CTS_WIDE_FANOUT = 10
# tree buffers over this output slew at SS take the next size of the ladder
CTS_BUFFER_SLEW_PS = 45
CTS_BUFFER_LADDER = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L
# clock-pin slew at SS above which a leaf is split: sign-off allows 60 ps at TT, and on this tree a leaf's SS slew is
# 1.06 to 1.5 times its TT slew; at 55 ps the estimated TT slew after the split stays under 50 ps
CTS_LEAF_SLEW_PS = 55
CLOCK_INSERTION_LIMIT_PS = 350
CLOCK_SKEW_LIMIT_PS = 80

# repair
SETUP_MARGIN_PS = 10
HOLD_MARGIN_PS = 5
# routed clock wires took 14 ps of fast-corner hold from the SRAM inputs between global route and extraction
GRT_HOLD_MARGIN_PS = 15
# the repair on the routed database routes only the nets it changed, and the next round extracts them again
ECO_HOLD_MARGIN_PS = 2
ECO_ROUNDS = 3
# clock leaves whose pins the routed database holds over this at TT are split by the repair on the routed database:
# sign-off allows 60 ps, and the split and the routes of the round move the leaf's neighbours by a few ps
ECO_CLOCK_SLEW_PS = 57
HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
HOLD_BUFFER_PCT = 40
PORT_HOLD_CELL = HB4xp67_ASAP7_75t_L

# routing
GRT_ADJUSTMENT = 0.25
GRT_SLEW_MARGIN_PCT = 20

# finishing
FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
GDS_FILES = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
# the kit ships no layout for the fakeram, which sign-off then reads as a black box
GDS_BLACK_BOX = fakeram_256x64
SLVT_SHARE_LIMIT_PCT = 35

SIGNOFF_OUT ?= build/signoff/hde
PYTHON_EXE ?= python3

export CTS_ROOT_BUFFER CTS_BUFFERS CTS_DELAY_BUFFER PORT_BUFFER CTS_BALANCE_PS CTS_LATE_GATE_PS CTS_GATE_SPAN_UM CTS_SRAM_BUFFER CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_UM \
  CTS_WIDE_BUFFER CTS_WIDE_FANOUT CTS_BUFFER_SLEW_PS CTS_BUFFER_LADDER CTS_LEAF_SLEW_PS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS \
  HOLD_BUFFER_PCT PORT_HOLD_CELL GRT_HOLD_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_ROUNDS ECO_CLOCK_SLEW_PS GRT_ADJUSTMENT GRT_SLEW_MARGIN_PCT
export FILL_CELLS RCX_RULES SLVT_SHARE_LIMIT_PCT

CTS_ENV := CTS_ROOT_BUFFER CTS_BUFFERS CTS_DELAY_BUFFER PORT_BUFFER CTS_BALANCE_PS CTS_LATE_GATE_PS CTS_GATE_SPAN_UM CTS_SRAM_BUFFER CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_UM \
  CTS_WIDE_BUFFER CTS_WIDE_FANOUT CTS_BUFFER_SLEW_PS CTS_BUFFER_LADDER CTS_LEAF_SLEW_PS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS \
  HOLD_BUFFER_PCT PORT_HOLD_CELL DONT_USE_CELLS
GRT_ENV := GRT_ADJUSTMENT GRT_SLEW_MARGIN_PCT SETUP_MARGIN_PS GRT_HOLD_MARGIN_PS HOLD_CELLS HOLD_BUFFER_PCT PORT_HOLD_CELL DONT_USE_CELLS
BACKEND_SDC := $(FLOW_SDC_INPUTS)
BACKEND_TCL := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/summary.tcl $(KIT_TCL) $(BACKEND_SDC)
CLOCK_REPORT := env CLOCK_NAME=clk_core CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
  $(OPENROAD) scripts/clock_report.tcl

.PHONY: eco-planted test-eco-planted cts grt route eco final gds views views-commit route-picture clock-report test-clock-report gds-layers test-gds-layers \
  slvt-share test-slvt-share final-m7-share abstract-check test-abstract-check timing-model-check test-timing-model-check \
  views-layout interface-timing worst-paths exception-endpoints test-exception-endpoints integration-tables backend-checks backend-tests \
  signoff

cts: stitch
	@$(STAGE) cts --inputs $(BACKEND_TCL) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_sinks.tcl $(FLOW_DIR)/hold.tcl $(BUILD_DIR)/7_scan.odb \
	  --env $(CTS_ENV) --outputs $(BUILD_DIR)/8_cts.odb -- $(OPENROAD) $(FLOW_DIR)/cts.tcl
	@cat $(BUILD_DIR)/reports/cts_summary.txt $(BUILD_DIR)/reports/cts_gated_branches.txt

grt: cts
	@$(STAGE) grt --inputs $(BACKEND_TCL) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/hold.tcl $(BUILD_DIR)/8_cts.odb --env $(GRT_ENV) \
	  --outputs $(BUILD_DIR)/9_grt.odb -- $(OPENROAD) $(FLOW_DIR)/grt.tcl
	@cat $(BUILD_DIR)/reports/grt_summary.txt

route: grt
	@$(STAGE) route --inputs $(BACKEND_TCL) $(FLOW_DIR)/route.tcl $(BUILD_DIR)/9_grt.odb \
	  --outputs $(BUILD_DIR)/10_route.odb -- $(OPENROAD) $(FLOW_DIR)/route.tcl

# the repair on the routed database starts again when the router stops on DRT-1231, with the pins it named
define eco_attempts
rm -f $(1)/reports/eco_access.txt; for attempt in 1 2 3; do BUILD_DIR=$(1) $(2) $(OPENROAD) $(FLOW_DIR)/eco.tcl && exit 0; \
  test -s $(1)/reports/eco_access.txt || exit 1; done; exit 1
endef

CLOCK_LEAVES = env KIT_TCL=$(KIT_TCL) FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) RCX_RULES=$(RCX_RULES) \
  ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) $(OPENROAD) $(FLOW_DIR)/clock_leaves.tcl

eco: route
	@$(STAGE) eco --inputs $(BACKEND_TCL) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_leaves.tcl $(FLOW_DIR)/corner_libs.tcl \
	  $(FLOW_DIR)/hold_cells.tcl $(BUILD_DIR)/10_route.odb \
	  --env RCX_RULES DONT_USE_CELLS HOLD_CELLS ECO_HOLD_MARGIN_PS ECO_ROUNDS HOLD_BUFFER_PCT PORT_HOLD_CELL ECO_CLOCK_SLEW_PS \
	  --outputs $(BUILD_DIR)/11_eco.odb -- sh -c 'CLOCK_LEAVES_DB=$(BUILD_DIR)/10_route.odb \
	  CLOCK_LEAVES_REPORT=$(BUILD_DIR)/reports/eco_clock_leaves.txt $(CLOCK_LEAVES) && \
	  ( $(call eco_attempts,$(BUILD_DIR),ECO_CLOCK_LEAVES=$(BUILD_DIR)/reports/eco_clock_leaves.txt) ) && \
	  CLOCK_LEAVES_DB=$(BUILD_DIR)/11_eco.odb CLOCK_LEAVES_REPORT=$(BUILD_DIR)/reports/eco_clock_leaves_after.txt \
	  $(CLOCK_LEAVES)'
	@grep -h "^clock_leaves:" $(BUILD_DIR)/logs/eco.log
	@cat $(BUILD_DIR)/reports/eco_summary.txt
	@grep -v _names $(BUILD_DIR)/reports/eco_hold_cells.txt

final: eco
	@$(STAGE) final --inputs $(BACKEND_TCL) $(FLOW_DIR)/final.tcl $(BUILD_DIR)/11_eco.odb --env FILL_CELLS RCX_RULES \
	  --outputs $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef \
	  -- $(OPENROAD) $(FLOW_DIR)/final.tcl
	@cat $(BUILD_DIR)/reports/final_summary.txt

gds: final
	@$(STAGE) gds --inputs scripts/stream_gds.py $(KIT_DIR)/asap7_m7.lyt $(BUILD_DIR)/final.def $(GDS_FILES) \
	  --outputs $(BUILD_DIR)/final.gds -- $(PYTHON_EXE) scripts/stream_gds.py --tech $(KIT_DIR)/asap7_m7.lyt \
	  --def $(BUILD_DIR)/final.def --top $(DESIGN) --gds $(GDS_FILES) --black-box '$(GDS_BLACK_BOX)' \
	  --out $(BUILD_DIR)/final.gds

# layout views and the nominal timing models, one corner a session
views-layout: gds
	@$(STAGE) views --inputs $(FLOW_DIR)/views.tcl $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/corner_libs.tcl $(KIT_TCL) \
	  $(BACKEND_SDC) $(BUILD_DIR)/final.v $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds --env RCX_RULES \
	  --outputs $(addprefix $(BUILD_DIR)/views/hde,.gds .lef .v .spef .sdc) \
	  $(foreach corner,$(MODEL_CORNERS),$(BUILD_DIR)/views/nominal/hde_$(corner).lib) \
	  -- sh -c 'for corner in $(MODEL_CORNERS); do VIEW_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/views.tcl || exit 1; \
	  done && cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/hde.gds && cp $(BUILD_DIR)/final.v $(BUILD_DIR)/views/hde.v'

# flat timing of every port at each corner, with the operation constraints and their derates: the reference of the
# timing models
MODEL_CORNERS = slow typical fast
interface-timing: views-layout
	@$(STAGE) interface-timing --inputs $(FLOW_DIR)/interface_timing.tcl $(FLOW_DIR)/read_final.tcl \
	  $(FLOW_DIR)/corner_libs.tcl $(FLOW_DIR)/port_slack.tcl $(FLOW_DIR)/timing.tcl $(KIT_TCL) $(BACKEND_SDC) \
	  $(FUNC_SDC_FILE) $(BUILD_DIR)/final.odb $(BUILD_DIR)/views/hde.spef \
	  --outputs $(foreach corner,$(MODEL_CORNERS),$(BUILD_DIR)/reports/interface_timing_$(corner).txt) \
	  -- sh -c 'for corner in $(MODEL_CORNERS); do TIMING_CORNER=$$corner SDC_FILE=$(FUNC_SDC_FILE) \
	  INTERFACE_TABLE=$(BUILD_DIR)/reports/interface_timing_$$corner.txt $(OPENROAD) $(FLOW_DIR)/interface_timing.tcl \
	  || exit 1; done'

# hand-off timing models: a late model for setup and an early one for hold at each corner, fitted from the nominal
# model to flat timing (scripts/fit_timing_model.py); at the constraints' load of 4 fF each check of a model is the
# flat slack less MODEL_MARGIN_PS, and away from it the load-dependent part of each clock-to-output carries the derate
MODEL_MARGIN_PS = 0.5
MODEL_LOAD_FF = 4
MODEL_DERATE = 0.05
MODEL_TIMING = env KIT_TCL=$(KIT_TCL) FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) NETLIST=$(BUILD_DIR)/views/hde.v \
  SDC_FILE=$(FUNC_SDC_FILE) sta -no_splash -exit scripts/model_timing.tcl
MODEL_LIBS := $(foreach corner,$(MODEL_CORNERS),hde_$(corner)_late.lib hde_$(corner)_early.lib)

views: interface-timing
	@$(STAGE) models --inputs scripts/model_timing.tcl scripts/fit_timing_model.py $(FLOW_DIR)/corner_libs.tcl \
	  $(FLOW_DIR)/port_slack.tcl $(KIT_TCL) $(FUNC_SDC_FILE) $(BACKEND_SDC) $(BUILD_DIR)/views/hde.v \
	  $(foreach corner,$(MODEL_CORNERS),$(BUILD_DIR)/views/nominal/hde_$(corner).lib \
	  $(BUILD_DIR)/reports/interface_timing_$(corner).txt) --env MODEL_MARGIN_PS MODEL_LOAD_FF MODEL_DERATE \
	  --outputs $(addprefix $(BUILD_DIR)/views/,$(MODEL_LIBS)) -- sh -c 'for corner in $(MODEL_CORNERS); do \
	  nominal=$(BUILD_DIR)/views/nominal/hde_$$corner.lib; flat=$(BUILD_DIR)/reports/interface_timing_$$corner.txt; \
	  MODEL_CORNER=$$corner MODEL_LATE_LIB=$$nominal MODEL_EARLY_LIB=$$nominal INTERFACE_TABLE=$$flat \
	  MODEL_CHECK_DIR=$(BUILD_DIR)/model_check/$$corner MODEL_TABLE=$(BUILD_DIR)/model_check/$$corner/nominal.txt \
	  $(MODEL_TIMING) > $(BUILD_DIR)/logs/model_nominal_$$corner.log 2>&1 || { tail -5 $(BUILD_DIR)/logs/model_nominal_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/fit_timing_model.py --nominal $$nominal --flat $$flat \
	  --model-timing $(BUILD_DIR)/model_check/$$corner/nominal.txt --corner $$corner \
	  --late $(BUILD_DIR)/views/hde_$${corner}_late.lib --early $(BUILD_DIR)/views/hde_$${corner}_early.lib \
	  --report $(BUILD_DIR)/reports/model_fit_$$corner.txt --margin-ps $(MODEL_MARGIN_PS) \
	  --load-ff $(MODEL_LOAD_FF) --derate $(MODEL_DERATE) || exit 1; done'

# pin and scan chain tables of the integration document
integration-tables: final
	$(OPENROAD_PYTHON) scripts/integration_tables.py $(BUILD_DIR)/final.odb doc/integration.rst

# the views that the repository keeps, which sign-off holds equal to the build
COMMITTED_VIEWS := hde.lef $(MODEL_LIBS)

views-commit: views
	@mkdir -p $(VIEWS_DIR)
	@cp $(addprefix $(BUILD_DIR)/views/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/
	@echo "views-commit: $(COMMITTED_VIEWS) copied to $(VIEWS_DIR)/"

# the repair on the routed database, on a copy with a planted hold miss
ECO_PLANTED_DIR ?= build/eco-planted
ECO_IDLE_DIR ?= build/eco-idle
PLANT_HOLD_MISS := $(OPENROAD) tests/cases/eco_hold_miss.tcl

eco-planted:
	@test -f $(BUILD_DIR)/10_route.odb
	@mkdir -p $(ECO_PLANTED_DIR)/reports
	@BUILD_DIR=$(ECO_PLANTED_DIR) PLANT_FROM=$(BUILD_DIR)/10_route.odb $(PLANT_HOLD_MISS) > $(ECO_PLANTED_DIR)/plant.log
	@grep "^plant:" $(ECO_PLANTED_DIR)/plant.log | tail -1
	@sh -c '$(call eco_attempts,$(ECO_PLANTED_DIR))' > $(ECO_PLANTED_DIR)/eco.log 2>&1
	@$(PYTHON_EXE) scripts/check_eco.py $(ECO_PLANTED_DIR)

# must fail: the same plant, with the stage allowed no round of repair
test-eco-planted:
	@test -f $(BUILD_DIR)/10_route.odb
	@mkdir -p $(ECO_IDLE_DIR)/reports
	@BUILD_DIR=$(ECO_IDLE_DIR) PLANT_FROM=$(BUILD_DIR)/10_route.odb $(PLANT_HOLD_MISS) > $(ECO_IDLE_DIR)/plant.log
	@sh -c '$(call eco_attempts,$(ECO_IDLE_DIR),ECO_ROUNDS=0)' > $(ECO_IDLE_DIR)/eco.log 2>&1
	@! $(PYTHON_EXE) scripts/check_eco.py $(ECO_IDLE_DIR) > $(ECO_IDLE_DIR)/check_eco.txt
	@grep FAIL $(ECO_IDLE_DIR)/check_eco.txt
	@echo "test-eco-planted: failed as it must with no round of repair"

ROUTE_PICTURE ?= runs/$(SDC_PREFIX)_routed.png

route-picture: final
	BUILD_DIR=$(BUILD_DIR) PICTURE=$(ROUTE_PICTURE) QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/route_picture.tcl

# own checks
clock-report: final
	@status=0; for corner in SS FF; do CLOCK_CORNER=$$corner CLOCK_DB=$(BUILD_DIR)/final.odb \
	  CLOCK_REPORT=$(BUILD_DIR)/reports/clock_report_$$corner.txt CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	  $(CLOCK_REPORT) > $(BUILD_DIR)/reports/clock_report_$$corner.log || status=1; \
	  grep "clock_report" $(BUILD_DIR)/reports/clock_report_$$corner.log; done; \
	  cat $(BUILD_DIR)/reports/clock_report_SS.txt $(BUILD_DIR)/reports/clock_report_FF.txt \
	  > $(BUILD_DIR)/reports/clock_report.txt && cat $(BUILD_DIR)/reports/clock_report.txt; exit $$status

# must fail: a skew limit of 1 ps
test-clock-report: cts
	@mkdir -p $(F3_DIR)
	@! CLOCK_CORNER=SS CLOCK_DB=$(BUILD_DIR)/8_cts.odb CLOCK_REPORT=$(F3_DIR)/clock_report_1ps.txt CLOCK_SKEW_LIMIT_PS=1 \
	  $(CLOCK_REPORT) > $(F3_DIR)/clock_report_1ps.log
	@grep "clock_report: FAIL" $(F3_DIR)/clock_report_1ps.log
	@echo "test-clock-report: failed as it must at 1 ps"

gds-layers: gds
	@$(PYTHON_EXE) scripts/check_gds_layers.py $(BUILD_DIR)/final.gds --report $(BUILD_DIR)/reports/gds_layers.txt

# must fail: one M8 shape
test-gds-layers:
	@mkdir -p $(F3_DIR)
	@$(PYTHON_EXE) tests/cases/gds_on_m8.py $(F3_DIR)/gds_on_m8.gds
	@! $(PYTHON_EXE) scripts/check_gds_layers.py $(F3_DIR)/gds_on_m8.gds > $(F3_DIR)/gds_on_m8.txt
	@grep FAIL $(F3_DIR)/gds_on_m8.txt
	@echo "test-gds-layers: failed as it must on an M8 shape"

slvt-share: final
	@$(OPENROAD_PYTHON) scripts/slvt_share.py $(BUILD_DIR)/final.odb

# must fail: a limit of 1%
test-slvt-share: final
	@! SLVT_SHARE_LIMIT_PCT=1 $(OPENROAD_PYTHON) scripts/slvt_share.py $(BUILD_DIR)/final.odb
	@echo "test-slvt-share: failed as it must at 1%"

final-m7-share: final
	@$(OPENROAD_PYTHON) scripts/m7_share.py $(BUILD_DIR)/final.odb

# endpoints under each timing exception, one mode a session, on the routed database
EXCEPTION_MODES = func shift capture flow
EXCEPTION_ENDPOINTS := EXCEPTION_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/exception_endpoints.tcl

exception-endpoints:
	@for mode in $(EXCEPTION_MODES); do \
	  EXCEPTION_MODE=$$mode EXCEPTION_SDC=constraints/$(SDC_PREFIX)_$$mode.sdc $(EXCEPTION_ENDPOINTS) \
	    > $(BUILD_DIR)/logs/exception_endpoints_$$mode.log || exit 1; \
	  grep -E "^(mode|exception|case)" $(BUILD_DIR)/reports/exception_endpoints_$$mode.txt; done
	@echo "func and shift: $$(cut -f3 $(BUILD_DIR)/reports/exception_endpoints_func.tsv \
	  $(BUILD_DIR)/reports/exception_endpoints_shift.tsv | sort -u | wc -l) endpoints under at least one exception"

# must fail: an edge-specific exception point
test-exception-endpoints:
	@mkdir -p $(F3_DIR)
	@! EXCEPTION_MODE=rise_from EXCEPTION_SDC=tests/cases/rise_from_exception.sdc $(EXCEPTION_ENDPOINTS) \
	  > $(F3_DIR)/rise_from_exception.log 2>&1
	@grep "is not counted" $(F3_DIR)/rise_from_exception.log
	@echo "test-exception-endpoints: failed as it must on -rise_from"

CHECK_ABSTRACT := $(PYTHON_EXE) scripts/check_abstract.py --def $(BUILD_DIR)/final.def --netlist $(BUILD_DIR)/views/hde.v

abstract-check: views
	@$(CHECK_ABSTRACT) $(BUILD_DIR)/views/hde.lef --report $(BUILD_DIR)/reports/abstract_check.txt

# must fail: req_valid moved to the east edge, and an M8 obstruction
test-abstract-check: views
	@mkdir -p $(F3_DIR)
	@$(PYTHON_EXE) tests/cases/abstract_bad.py $(BUILD_DIR)/views/hde.lef $(F3_DIR)/abstract_moved_pin.lef \
	  $(F3_DIR)/abstract_on_m8.lef
	@! $(CHECK_ABSTRACT) $(F3_DIR)/abstract_moved_pin.lef > $(F3_DIR)/abstract_moved_pin.txt
	@grep "FAIL: req_valid" $(F3_DIR)/abstract_moved_pin.txt
	@! $(CHECK_ABSTRACT) $(F3_DIR)/abstract_on_m8.lef > $(F3_DIR)/abstract_on_m8.txt
	@grep "FAIL: shapes on M8" $(F3_DIR)/abstract_on_m8.txt
	@echo "test-abstract-check: failed as it must on the moved pin and on the M8 shape"

# the models against flat timing at each corner, used as the integration notes say; a port fails where its model
# is optimistic by more than MODEL_OPTIMISM_PS or pessimistic by more than MODEL_PESSIMISM_PS (derived in
# views/README.rst)
MODEL_OPTIMISM_PS = 1
MODEL_PESSIMISM_PS = 2
# $(1): folder, $(2): late and early model of each corner, in the order of MODEL_CORNERS, as corner=late,early
define model_check
for pair in $(2); do corner=$${pair%%=*}; libs=$${pair#*=}; \
  MODEL_CORNER=$$corner MODEL_LATE_LIB=$${libs%%,*} MODEL_EARLY_LIB=$${libs#*,} \
  INTERFACE_TABLE=$(BUILD_DIR)/reports/interface_timing_$$corner.txt MODEL_CHECK_DIR=$(1)/$$corner \
  MODEL_TABLE=$(1)/$$corner/fitted.txt $(MODEL_TIMING) > $(1)/model_timing_$$corner.log 2>&1 \
  || { tail -5 $(1)/model_timing_$$corner.log; exit 2; }; done; \
  $(PYTHON) scripts/check_timing_model.py --optimism-ps $(MODEL_OPTIMISM_PS) --pessimism-ps $(MODEL_PESSIMISM_PS) \
  --report $(1)/timing_model_check.txt \
  $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(BUILD_DIR)/reports/interface_timing_$(corner).txt \
  $(1)/$(corner)/fitted.txt)
endef
MODEL_PAIRS = $(foreach corner,$(MODEL_CORNERS),$(corner)=$(BUILD_DIR)/views/hde_$(corner)_late.lib,$(BUILD_DIR)/views/hde_$(corner)_early.lib)

timing-model-check: views
	@mkdir -p $(BUILD_DIR)/model_check $(BUILD_DIR)/reports
	@$(call model_check,$(BUILD_DIR)/model_check,$(MODEL_PAIRS)) > $(BUILD_DIR)/logs/timing_model_check.log 2>&1; \
	  status=$$?; cp $(BUILD_DIR)/model_check/timing_model_check.txt $(BUILD_DIR)/reports/ 2>/dev/null; \
	  cat $(BUILD_DIR)/logs/timing_model_check.log; exit $$status

# must fail: the setup arc of axi_awready in the slow late model made 5 ps optimistic
test-timing-model-check: views
	@mkdir -p $(F3_DIR)/model_check
	@$(PYTHON_EXE) tests/cases/optimistic_model_arc.py $(BUILD_DIR)/views/hde_slow_late.lib \
	  $(F3_DIR)/hde_slow_late_optimistic.lib axi_awready setup_rising rise_constraint -5
	@status=0; $(call model_check,$(F3_DIR)/model_check,$(subst $(BUILD_DIR)/views/hde_slow_late.lib,$(F3_DIR)/hde_slow_late_optimistic.lib,$(MODEL_PAIRS))) \
	  > $(F3_DIR)/timing_model_optimistic.log 2>&1 || status=$$?; test $$status = 1 || { \
	  echo "test-timing-model-check: the check exited $$status on the optimistic arc"; exit 1; }
	@grep "FAIL: slow: axi_awready setup_rise optimistic by" $(F3_DIR)/timing_model_optimistic.log
	@echo "test-timing-model-check: failed as it must on the optimistic axi_awready arc"

# must hold: from a nominal model with every pin's timing groups reversed the fitter gives the committed models
# byte for byte, and a copy of it that keeps the nominal order must not
MODEL_ORDER_DIR = $(F3_DIR)/model_order
FIT_TIMING_MODEL_ARGS = --margin-ps $(MODEL_MARGIN_PS) --load-ff $(MODEL_LOAD_FF) --derate $(MODEL_DERATE)
# $(1): fitter, $(2): nominal model, $(3): corner, $(4): folder of the models
define fit_model
$(PYTHON_EXE) $(1) --nominal $(2) --flat $(BUILD_DIR)/reports/interface_timing_$(3).txt \
  --model-timing $(BUILD_DIR)/model_check/$(3)/nominal.txt --corner $(3) --late $(4)/hde_$(3)_late.lib \
  --early $(4)/hde_$(3)_early.lib --report $(4)/model_fit_$(3).txt $(FIT_TIMING_MODEL_ARGS) > /dev/null
endef

test-model-order: views
	@mkdir -p $(MODEL_ORDER_DIR)/ordered $(MODEL_ORDER_DIR)/unordered
	@$(PYTHON_EXE) tests/cases/unordered_fitter.py scripts/fit_timing_model.py $(MODEL_ORDER_DIR)/unordered_fitter.py
	@for corner in $(MODEL_CORNERS); do nominal=$(MODEL_ORDER_DIR)/nominal_$$corner.lib; \
	  $(PYTHON_EXE) tests/cases/reversed_timing_groups.py $(BUILD_DIR)/views/nominal/hde_$$corner.lib $$nominal || exit 1; \
	  $(call fit_model,scripts/fit_timing_model.py,$$nominal,$${corner},$(MODEL_ORDER_DIR)/ordered) || exit 1; \
	  $(call fit_model,$(MODEL_ORDER_DIR)/unordered_fitter.py,$$nominal,$${corner},$(MODEL_ORDER_DIR)/unordered) || exit 1; \
	  for side in late early; do model=hde_$${corner}_$$side.lib; \
	  cmp $(VIEWS_DIR)/$$model $(MODEL_ORDER_DIR)/ordered/$$model || { \
	  echo "FAIL: the reversed nominal model gave another $(VIEWS_DIR)/$$model"; exit 1; }; \
	  ! cmp -s $(VIEWS_DIR)/$$model $(MODEL_ORDER_DIR)/unordered/$$model || { \
	  echo "FAIL: without the sort the reversed nominal model still gave $(VIEWS_DIR)/$$model"; exit 1; }; \
	  echo "$$model: equal from the reversed nominal model, and different without the sort"; done; done
	@echo "test-model-order: the models follow no order of the nominal model, and fail without the sort"

# the views written twice more from final.odb, each corner in a process of its own, and fitted: the models must
# equal the build's, whatever order each nominal model came in
VIEWS_REPEAT_DIR = $(F3_DIR)/views_repeat

views-repeat: views
	@for run in 1 2; do dir=$(VIEWS_REPEAT_DIR)/$$run; mkdir -p $$dir/fitted; ln -sf $(abspath $(BUILD_DIR))/final.odb $$dir/; \
	  for corner in $(MODEL_CORNERS); do BUILD_DIR=$$dir VIEW_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/views.tcl \
	  > $$dir/views_$$corner.log 2>&1 || { tail -5 $$dir/views_$$corner.log; exit 1; }; \
	  $(call fit_model,scripts/fit_timing_model.py,$$dir/views/nominal/hde_$$corner.lib,$${corner},$$dir/fitted) || exit 1; \
	  if cmp -s $$dir/views/nominal/hde_$$corner.lib $(BUILD_DIR)/views/nominal/hde_$$corner.lib; then \
	  echo "run $$run $$corner: nominal model equal to the build's"; else \
	  echo "run $$run $$corner: nominal model differs from the build's in $$(diff $$dir/views/nominal/hde_$$corner.lib \
	  $(BUILD_DIR)/views/nominal/hde_$$corner.lib | grep -c '^<') lines"; fi; \
	  for side in late early; do cmp $$dir/fitted/hde_$${corner}_$$side.lib $(BUILD_DIR)/views/hde_$${corner}_$$side.lib \
	  || exit 1; done; done; cmp $$dir/views/hde.lef $(BUILD_DIR)/views/hde.lef || exit 1; done
	@echo "views-repeat: models and LEF of two more runs equal to the build's"

# five worst setup paths at SS and hold paths at FF in each mode, one corner a session
WORST_PATHS := $(BUILD_DIR)/reports/worst_paths.txt

worst-paths: views
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@rm -f $(BUILD_DIR)/reports/worst_*.txt
	@for mode in func shift capture; do for corner in slow fast; do \
	  TIMING_CORNER=$$corner WORST_MODE=$$mode SDC_FILE=constraints/$(SDC_PREFIX)_$$mode.sdc \
	  WORST_PATHS_OUT=$(BUILD_DIR)/reports/worst_$${mode}_$$corner.txt $(OPENROAD) $(FLOW_DIR)/worst_paths.tcl \
	  > $(BUILD_DIR)/logs/worst_$${mode}_$$corner.log 2>&1 || { tail -5 $(BUILD_DIR)/logs/worst_$${mode}_$$corner.log; exit 1; }; \
	  done; done
	@for mode in func shift capture; do for corner in slow fast; do cat $(BUILD_DIR)/reports/worst_$${mode}_$$corner.txt; echo; \
	  done; done > $(WORST_PATHS)
	@cat $(WORST_PATHS)

# the floorplan and scan check on the final database, where the chains are stitched and the tree is built
final-scan-chains: final
	@$(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/final.odb --legal $(SPARE_CHECK)

backend-checks: clock-report gds-layers slvt-share check-floorplan final-scan-chains final-m7-share abstract-check \
  timing-model-check

backend-tests: test-clock-report test-gds-layers test-slvt-share test-exception-endpoints test-checks test-abstract-check \
  test-timing-model-check test-eco-planted test-scan-chains test-model-order

# the own checks of ECO 2's database; the chains are the grade's, which the ECO keeps, and the spare rules of the
# grade's check are left out, since the ECO has taken some of the spares
ECO2_SCAN_WORK ?= build/scan/eco2
ECO2_OWN_CHECKS := eco2-checks eco2-masks eco2-tests test-eco2-map test-eco2-reference test-eco2-equiv test-eco2-edit \
  test-eco2-buffer eco2-window-sim test-eco2-window

# must fail: sign-off's equivalence against the reference with the changed cone left out, on that register alone
ECO2_EQUIV_BAD_OUT ?= build/signoff/hde_937_eco2.equiv_bad

test-eco2-equiv:
	@test -f $(ECO2_DIR)/reference_left_out.v || { echo "test-eco2-equiv: no reference_left_out.v"; exit 1; }
	@signoff run signoff/hde_937_eco2.toml --only equiv -D reference=$(ECO2_DIR)/reference_left_out.v \
	  --out $(ECO2_EQUIV_BAD_OUT) -j 4 > $(ECO2_DIR)/reports/equiv_bad.log 2>&1; tail -n 1 $(ECO2_DIR)/reports/equiv_bad.log
	@test -f $(ECO2_EQUIV_BAD_OUT)/equiv/points.txt || { echo "test-eco2-equiv: no points.txt"; exit 1; }
	@cat $(ECO2_EQUIV_BAD_OUT)/equiv/points.txt
	@if grep -qxF 'differs registers u_apb.held_rdata[5]_reg' $(ECO2_EQUIV_BAD_OUT)/equiv/points.txt && \
	  [ "$$(grep -c '^differs registers ' $(ECO2_EQUIV_BAD_OUT)/equiv/points.txt)" = 1 ]; \
	  then echo "test-eco2-equiv: equiv failed as it must, on u_apb.held_rdata[5]_reg alone"; \
	  else echo "test-eco2-equiv: equiv did not fail on u_apb.held_rdata[5]_reg alone"; exit 1; fi

eco2-checks:
	@test -f $(ECO2_DIR)/final.gds
	@status=0; \
	  $(SIM) --work $(ECO2_SCAN_WORK)/shift --netlist $(ECO2_DIR)/final.v shift --chains $(GRADE_BUILD)/scan_chains.json \
	  || status=1; \
	  $(SIM) --work $(ECO2_SCAN_WORK)/reset --netlist $(ECO2_DIR)/final.v reset || status=1; \
	  for corner in SS FF; do CLOCK_CORNER=$$corner CLOCK_DB=$(ECO2_DIR)/final.odb \
	  CLOCK_REPORT=$(ECO2_DIR)/reports/clock_report_$$corner.txt CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	  $(CLOCK_REPORT) > $(ECO2_DIR)/reports/clock_report_$$corner.log || status=1; \
	  cat $(ECO2_DIR)/reports/clock_report_$$corner.txt; grep "clock_report: FAIL" $(ECO2_DIR)/reports/clock_report_$$corner.log; \
	  done; \
	  $(MAKE) --no-print-directory GRADE=hde_937 check-scan-chains SCAN_CHECK_DB=$(ECO2_DIR)/final.odb SPARE_CHECK= \
	  > $(ECO2_DIR)/reports/check_floorplan.txt || status=1; grep -c "^pass" $(ECO2_DIR)/reports/check_floorplan.txt; \
	  grep "^FAIL" $(ECO2_DIR)/reports/check_floorplan.txt; \
	  $(PYTHON_EXE) scripts/check_gds_layers.py $(ECO2_DIR)/final.gds --report $(ECO2_DIR)/reports/gds_layers.txt || status=1; \
	  $(OPENROAD_PYTHON) scripts/slvt_share.py $(ECO2_DIR)/final.odb || status=1; \
	  $(OPENROAD_PYTHON) scripts/m7_share.py $(ECO2_DIR)/final.odb || status=1; \
	  $(MAKE) --no-print-directory GRADE=hde_937 BUILD_DIR=$(ECO2_DIR) -o views abstract-check timing-model-check || status=1; \
	  echo "eco2-checks: exit $$status"; exit $$status

# sign-off from a clean checkout: the kit first, then release 1.1 with ECO 1 on its final database beside the 937.5 MHz
# grade and ECO 2 on the grade's final database, each chain at four threads; signoff's checks of the four
# configurations side by side, then the project's own checks on the four databases
SIGNOFF_ECO_OUT ?= build/signoff/hde_eco1
GRADE_SIGNOFF_OUT ?= build/signoff/hde_937
ECO2_SIGNOFF_OUT ?= build/signoff/hde_937_eco2
GRADE_BUILD_DIR := build/hde_937
GRADE_OWN_CHECKS := backend-checks scan-sim reset-sim test-model-order views-repeat error-window-sim test-error-window response-queue-sim test-response-queue \
  test-spares

signoff:
	@$(MAKE) --no-print-directory kit && $(MAKE) --no-print-directory GRADE=hde_937 kit && $(MAKE) --no-print-directory bench-source
	@$(MAKE) --no-print-directory views eco1-views eco1-frozen > $(dir $(BUILD_DIR))release_chain.log 2>&1 & release=$$!; \
	  { $(MAKE) --no-print-directory GRADE=hde_937 views && $(MAKE) --no-print-directory eco2-views; } \
	  > $(dir $(BUILD_DIR))grade_chain.log 2>&1 & grade=$$!; \
	  wait $$release; release_status=$$?; wait $$grade; grade_status=$$?; \
	  tail -n 3 $(dir $(BUILD_DIR))release_chain.log $(dir $(BUILD_DIR))grade_chain.log; \
	  test $$release_status = 0 && test $$grade_status = 0
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(ECO_DIR)/reports $(GRADE_BUILD_DIR)/reports $(ECO2_DIR)/reports
	@$(MAKE) --no-print-directory -f Makefile -f ci.mk $(BUILD_DIR)/hde_power.toml
	@$(MAKE) --no-print-directory GRADE=hde_937 -f Makefile -f ci.mk $(GRADE_BUILD_DIR)/hde_power.toml
	@start=$$(date +%s); \
	  signoff run signoff/hde.toml --out $(SIGNOFF_OUT) -j 3 > $(BUILD_DIR)/reports/signoff.log 2>&1 & release=$$!; \
	  signoff run signoff/hde_eco1.toml --out $(SIGNOFF_ECO_OUT) -j 3 > $(ECO_DIR)/reports/signoff.log 2>&1 & eco=$$!; \
	  signoff run signoff/hde_937.toml --out $(GRADE_SIGNOFF_OUT) -j 4 > $(GRADE_BUILD_DIR)/reports/signoff.log 2>&1 & grade=$$!; \
	  signoff run signoff/hde_937_eco2.toml --out $(ECO2_SIGNOFF_OUT) -j 4 > $(ECO2_DIR)/reports/signoff.log 2>&1 & eco2=$$!; \
	  wait $$release; echo $$? > $(BUILD_DIR)/reports/signoff_status.txt; \
	  wait $$eco; echo $$? > $(ECO_DIR)/reports/signoff_status.txt; \
	  wait $$grade; echo $$? > $(GRADE_BUILD_DIR)/reports/signoff_status.txt; \
	  wait $$eco2; echo $$? > $(ECO2_DIR)/reports/signoff_status.txt; \
	  echo "signoff: all four done after $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/reports/signoff_time.txt; \
	  tail -1 $(BUILD_DIR)/reports/signoff.log; tail -1 $(ECO_DIR)/reports/signoff.log; tail -1 $(GRADE_BUILD_DIR)/reports/signoff.log; \
	  tail -1 $(ECO2_DIR)/reports/signoff.log
	@{ $(MAKE) --no-print-directory -k backend-checks scan-sim reset-sim test-model-order views-repeat SIM_NETLIST=final; \
	  echo $$? > $(BUILD_DIR)/reports/own_checks_status.txt; } > $(BUILD_DIR)/reports/own_checks.log 2>&1 & release=$$!; \
	  { $(MAKE) --no-print-directory -k GRADE=hde_937 $(GRADE_OWN_CHECKS) SIM_NETLIST=final; \
	  echo $$? > $(GRADE_BUILD_DIR)/reports/own_checks_status.txt; } > $(GRADE_BUILD_DIR)/reports/own_checks.log 2>&1 & grade=$$!; \
	  { $(MAKE) --no-print-directory -k $(ECO2_OWN_CHECKS); \
	  echo $$? > $(ECO2_DIR)/reports/own_checks_status.txt; } > $(ECO2_DIR)/reports/own_checks.log 2>&1 & eco2=$$!; \
	  wait $$release; wait $$grade; wait $$eco2; cat $(BUILD_DIR)/reports/own_checks.log $(GRADE_BUILD_DIR)/reports/own_checks.log \
	  $(ECO2_DIR)/reports/own_checks.log
	@$(MAKE) --no-print-directory -k eco1-checks test-eco1-reference clock-ratios; status=$$?; \
	  $(MAKE) --no-print-directory -k BUILD_DIR=$(ECO_DIR) -o views abstract-check timing-model-check || status=1; \
	  echo $$status > $(ECO_DIR)/reports/own_checks_status.txt
	@echo "summary: signoff exit $$(cat $(BUILD_DIR)/reports/signoff_status.txt) (hde), \
	  $$(cat $(ECO_DIR)/reports/signoff_status.txt) (hde_eco1), $$(cat $(GRADE_BUILD_DIR)/reports/signoff_status.txt) (hde_937), \
	  $$(cat $(ECO2_DIR)/reports/signoff_status.txt) (hde_937_eco2); \
	  own checks exit $$(cat $(BUILD_DIR)/reports/own_checks_status.txt) (release), \
	  $$(cat $(ECO_DIR)/reports/own_checks_status.txt) (ECO 1), $$(cat $(GRADE_BUILD_DIR)/reports/own_checks_status.txt) (grade), \
	  $$(cat $(ECO2_DIR)/reports/own_checks_status.txt) (ECO 2)"; \
	  cat $(BUILD_DIR)/reports/clock_report.txt $(BUILD_DIR)/reports/gds_layers.txt $(BUILD_DIR)/reports/final_summary.txt \
	  $(ECO_DIR)/reports/final_summary.txt $(GRADE_BUILD_DIR)/reports/clock_report.txt \
	  $(GRADE_BUILD_DIR)/reports/final_summary.txt $(ECO2_DIR)/reports/final_summary.txt 2>/dev/null | grep -v "shapes$$"
	@test "$$(cat $(BUILD_DIR)/reports/signoff_status.txt $(ECO_DIR)/reports/signoff_status.txt \
	  $(GRADE_BUILD_DIR)/reports/signoff_status.txt $(ECO2_DIR)/reports/signoff_status.txt \
	  $(BUILD_DIR)/reports/own_checks_status.txt $(ECO_DIR)/reports/own_checks_status.txt \
	  $(GRADE_BUILD_DIR)/reports/own_checks_status.txt $(ECO2_DIR)/reports/own_checks_status.txt | tr -d '\n ')" = 00000000
