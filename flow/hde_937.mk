# the 937.5 MHz speed grade: release 1.2's sources with the grade's own patch, built from synthesis in build/hde_937
# by the same stages (make GRADE=hde_937 STAGE); hde937-STAGE runs STAGE for the grade from any make
GRADE_SOURCES := $(sort $(shell find rtl tb model -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null))
GRADE_BUILD := build/hde_937
GRADE_STAGE := $(PYTHON) scripts/stage.py --build $(GRADE_BUILD)

.PHONY: grade-source

grade-source:
	@mkdir -p $(GRADE_BUILD)
	@$(GRADE_STAGE) grade-source --inputs eco/eco1.patch grade/hde_937.patch $(GRADE_SOURCES) \
	  --outputs $(GRADE_BUILD)/src/rtl/hde.sv $(GRADE_BUILD)/src/rtl/hde_drain.sv \
	  -- sh -c 'rm -rf $(GRADE_BUILD)/src && mkdir -p $(GRADE_BUILD)/src && cp -r rtl tb model $(GRADE_BUILD)/src/ && \
	  patch -p1 -s --no-backup-if-mismatch -d $(GRADE_BUILD)/src -i $(abspath tb/hde_tb.patch) && \
	  patch -p1 -s --no-backup-if-mismatch -d $(GRADE_BUILD)/src -i $(abspath eco/eco1.patch) && \
	  patch -p1 -s --no-backup-if-mismatch -d $(GRADE_BUILD)/src -i $(abspath grade/hde_937.patch)'

hde937-%:
	@$(MAKE) --no-print-directory GRADE=hde_937 $*

# static IR drop on the placed database, fed at the M7 feed points
IR_ENV := IR_ACTIVITY IR_SRAM_MASTER IR_SRAM_MODE IR_SRAM_MW IR_LIMIT_PCT IR_SUPPLY_V IR_FEED_SIZE_UM IR_MAP_TILE_UM
export $(IR_ENV)

.PHONY: ir-static test-ir-static test-grade-floorplan

ir-static: place
	@$(STAGE) ir-static --inputs $(FLOW_DIR)/ir_static.tcl $(FLOW_DIR)/corner_libs.tcl $(FLOW_DIR)/timing.tcl $(KIT_TCL) \
	  $(FLOW_SDC_INPUTS) $(FUNC_SDC_FILE) $(BUILD_DIR)/6_place.odb $(BUILD_DIR)/feed_points.txt --env $(IR_ENV) \
	  --outputs $(BUILD_DIR)/reports/ir_static.txt -- env IR_DATABASE=$(BUILD_DIR)/6_place.odb \
	  FEED_POINTS=$(BUILD_DIR)/feed_points.txt IR_REPORT_DIR=$(BUILD_DIR)/reports $(OPENROAD) $(FLOW_DIR)/ir_static.tcl
	@cat $(BUILD_DIR)/reports/ir_static.txt

# the grade's floorplan checks, each shown failing on a bad copy: starting utilisation over its limit, a pin off the
# reference abstract, a strap on an M6 pin track and a pin on an M7 strap
test-grade-floorplan: gpl
	@mkdir -p $(BUILD_DIR)/tests
	$(OPENROAD_PYTHON) tests/cases/start_over_limit.py $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/tests/start_over_limit.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(BUILD_DIR)/tests/start_over_limit.odb \
	  --placed $(BUILD_DIR)/5_gpl.odb > $(BUILD_DIR)/tests/start_over_limit.log; then \
	  echo "test-grade-floorplan: check_floorplan passed a starting utilisation over the limit"; exit 1; fi
	@grep "FAIL: starting utilisation .* (at most" $(BUILD_DIR)/tests/start_over_limit.log
	$(OPENROAD_PYTHON) tests/cases/pin_off_reference.py $(BUILD_DIR)/5_gpl.odb $(BUILD_DIR)/tests/pin_off_reference.odb
	@if $(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/tests/pin_off_reference.odb > $(BUILD_DIR)/tests/pin_off_reference.log; then \
	  echo "test-grade-floorplan: check_floorplan passed a pin off the reference abstract"; exit 1; fi
	@grep "FAIL: .* signal pins equal" $(BUILD_DIR)/tests/pin_off_reference.log
	$(OPENROAD_PYTHON) tests/cases/strap_on_pin_track.py $(BUILD_DIR)/5_gpl.odb $(BUILD_DIR)/tests/strap_on_pin_track.odb
	@if $(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/tests/strap_on_pin_track.odb > $(BUILD_DIR)/tests/strap_on_pin_track.log; then \
	  echo "test-grade-floorplan: check_floorplan passed a strap on an M6 pin track"; exit 1; fi
	@grep "FAIL: west and east pins on M6 more than one pitch" $(BUILD_DIR)/tests/strap_on_pin_track.log
	$(OPENROAD_PYTHON) tests/cases/pin_on_m7_strap.py $(BUILD_DIR)/5_gpl.odb $(BUILD_DIR)/tests/pin_on_m7_strap.odb
	@if $(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/tests/pin_on_m7_strap.odb > $(BUILD_DIR)/tests/pin_on_m7_strap.log; then \
	  echo "test-grade-floorplan: check_floorplan passed a pin on an M7 strap"; exit 1; fi
	@grep "FAIL: signal pins on M7 more than one pitch" $(BUILD_DIR)/tests/pin_on_m7_strap.log
	@echo "test-grade-floorplan: each check failed on its bad copy, as it must"

# must fail: each SRAM at 30 mW on the same grid
test-ir-static: place
	@mkdir -p $(F3_DIR)/ir
	@! env IR_SRAM_MW=30 IR_DATABASE=$(BUILD_DIR)/6_place.odb FEED_POINTS=$(BUILD_DIR)/feed_points.txt \
	  IR_REPORT_DIR=$(F3_DIR)/ir $(OPENROAD) $(FLOW_DIR)/ir_static.tcl > $(F3_DIR)/ir/ir_static_30mw.log 2>&1
	@grep "ir_static: FAIL" $(F3_DIR)/ir/ir_static_30mw.log
	@echo "test-ir-static: failed as it must with every SRAM at 30 mW"

# spare groups on the placed database, before the chains are stitched and the tree is built
SPARE_ENV := SPARE_PITCH_UM SPARE_REACH_UM SPARE_SITE_MARGIN_UM SPARE_PADDING_SITES SPARE_CLOCK SPARE_UNITS

.PHONY: spares test-spares spare-picture eco2-picture

spares: place
	@$(STAGE) spares --inputs scripts/spares.py $(BUILD_DIR)/6_place.odb --env $(SPARE_ENV) \
	  --outputs $(BUILD_DIR)/6_spares.odb $(BUILD_DIR)/reports/spares.txt -- $(OPENROAD_PYTHON) scripts/spares.py \
	  $(BUILD_DIR)/6_place.odb $(BUILD_DIR)/6_spares.odb --report $(BUILD_DIR)/reports/spares.txt
	@head -n 5 $(BUILD_DIR)/reports/spares.txt

# must fail: a stitched copy with an untied spare input, a grid group taken out, a spare flop on pclk and a spare cell
# in a halo
test-spares: stitch
	@mkdir -p $(BUILD_DIR)/tests
	$(OPENROAD_PYTHON) tests/cases/spare_faults.py $(BUILD_DIR)/7_scan.odb $(BUILD_DIR)/tests/spare_faults.odb
	@if $(CHECK_FLOORPLAN) --placed $(BUILD_DIR)/tests/spare_faults.odb --legal --spares > $(BUILD_DIR)/tests/spare_faults.log; then \
	  echo "test-spares: check_floorplan passed the faulty spares"; exit 1; fi
	@for line in "FAIL: every spare input tied" "FAIL: every point of the cell area within" \
	  "FAIL: every spare flop clocked by clk_core" "FAIL: no spare cell unplaced or on a macro"; do \
	  grep "$$line" $(BUILD_DIR)/tests/spare_faults.log || { echo "test-spares: no '$$line'"; exit 1; }; done
	@echo "test-spares: check_floorplan failed on each spare fault, as it must"

SPARE_PICTURE ?= runs/hde_937_spares.png

spare-picture: final
	PICTURE_DB=$(BUILD_DIR)/final.odb PICTURE=$(abspath $(SPARE_PICTURE)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui \
	  $(FLOW_DIR)/spare_picture.tcl

# ECO 2's database with the spares that it took in a second colour, named by the edit's report
ECO2_PICTURE ?= runs/hde_937_eco2_spares.png

eco2-picture:
	@awk '$$3 ~ /^spare_[a-z0-9_]*$$/ {print $$3}' build/eco2/reports/eco2_edit.txt > build/eco2/reports/eco2_used_spares.txt
	@test -s build/eco2/reports/eco2_used_spares.txt
	PICTURE_DB=build/eco2/final.odb SPARE_USED=build/eco2/reports/eco2_used_spares.txt PICTURE=$(abspath $(ECO2_PICTURE)) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui $(FLOW_DIR)/spare_picture.tcl

# the grade's grid is judged on the placed database before the tree and routing
ifeq ($(GRADE),hde_937)
stitch: ir-static
endif

# the grade's window after an error response, on the drain of the patched copy alone; the locked testbench never has
# a record ready then, so the faults that widen the window are caught here
ERROR_WINDOW_DIR := $(GRADE_BUILD)/error_window
DRAIN_SOURCE ?= $(GRADE_BUILD)/src/rtl/hde_drain.sv
ERROR_WINDOW_SOURCES = $(GRADE_BUILD)/src/rtl/hde_pkg.sv $(GRADE_BUILD)/src/rtl/hde_clock_gate.sv $(DRAIN_SOURCE) \
  tb/models/ICGx1_ASAP7_75t_L.sv grade/hde_937_error_window_tb.sv

.PHONY: error-window-sim test-error-window

error-window-sim:
	@for file in $(ERROR_WINDOW_SOURCES); do test -f $$file || { echo "error-window-sim: $$file is missing"; exit 1; }; done
	@rm -rf $(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE))) && mkdir -p $(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE)))
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module hde_937_error_window_tb \
	  -Mdir $(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE))) -o window $(ERROR_WINDOW_SOURCES) \
	  > $(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE))).build.log 2>&1 || \
	  { tail -n 20 $(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE))).build.log; exit 1; }
	@$(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE)))/window > $(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE))).log 2>&1; \
	  status=$$?; grep -E "WINDOW FAIL" $(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE))).log | head -n 5; \
	  grep -v "^- " $(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE))).log | tail -n 2; \
	  test $$status = 0 && test "$$(grep -v "^- " $(ERROR_WINDOW_DIR)/$(notdir $(basename $(DRAIN_SOURCE))).log | tail -n 1)" = "WINDOW PASS"

# must fail: the drain with each fault that widens the window, patched into a scratch copy
test-error-window:
	@for fault in no_error_stop error_window_wide; do \
	  mkdir -p $(ERROR_WINDOW_DIR)/$$fault && \
	  patch -s -o - $(GRADE_BUILD)/src/rtl/hde_drain.sv tests/cases/hde_937_$$fault.patch \
	    > $(ERROR_WINDOW_DIR)/$$fault/hde_drain.sv || exit 1; \
	  if $(MAKE) --no-print-directory GRADE=hde_937 error-window-sim DRAIN_SOURCE=$(ERROR_WINDOW_DIR)/$$fault/hde_drain.sv \
	    ERROR_WINDOW_DIR=$(ERROR_WINDOW_DIR)/$$fault > $(ERROR_WINDOW_DIR)/$$fault.test.log 2>&1; then \
	    echo "test-error-window: the drain with $$fault passed"; exit 1; fi; \
	  grep -q "WINDOW FAIL a burst started" $(ERROR_WINDOW_DIR)/$$fault.test.log || \
	    { echo "test-error-window: $$fault failed for another reason"; tail -n 5 $(ERROR_WINDOW_DIR)/$$fault.test.log; exit 1; }; \
	  echo "test-error-window: $$fault fails as it must"; done

# the response queue alone; the locked testbench leaves a fault of entry 8's write at the grade's clock, because no
# run there rests the queue with its write pointer on that entry
QUEUE_DIR := $(GRADE_BUILD)/response_queue
QUEUE_SOURCE ?= $(GRADE_BUILD)/src/rtl/hde_response_queue.sv
# +verilator+noassert runs the queue without its own assertion, as the mutants are run
QUEUE_RUN_ARGS ?=
QUEUE_SOURCES = $(GRADE_BUILD)/src/rtl/hde_pkg.sv $(GRADE_BUILD)/src/rtl/hde_clock_gate.sv $(QUEUE_SOURCE) \
  tb/models/ICGx1_ASAP7_75t_L.sv grade/hde_937_response_queue_tb.sv

.PHONY: response-queue-sim test-response-queue

response-queue-sim:
	@for file in $(QUEUE_SOURCES); do test -f $$file || { echo "response-queue-sim: $$file is missing"; exit 1; }; done
	@rm -rf $(QUEUE_DIR)/obj && mkdir -p $(QUEUE_DIR)/obj
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module hde_937_response_queue_tb \
	  -Mdir $(QUEUE_DIR)/obj -o queue $(QUEUE_SOURCES) > $(QUEUE_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(QUEUE_DIR)/build.log; exit 1; }
	@$(QUEUE_DIR)/obj/queue +verilator+seed+1 $(QUEUE_RUN_ARGS) > $(QUEUE_DIR)/run.log 2>&1; \
	  status=$$?; grep -v "^- " $(QUEUE_DIR)/run.log | tail -n 3; \
	  test $$status = 0 && test "$$(grep -v "^- " $(QUEUE_DIR)/run.log | tail -n 1)" = "QUEUE PASS"

test-response-queue:
	@mkdir -p $(QUEUE_DIR)/entry_write
	@patch -s -o - $(GRADE_BUILD)/src/rtl/hde_response_queue.sv tests/cases/hde_937_response_entry_write.patch \
	  > $(QUEUE_DIR)/entry_write/hde_response_queue.sv
	@if $(MAKE) --no-print-directory GRADE=hde_937 response-queue-sim QUEUE_SOURCE=$(QUEUE_DIR)/entry_write/hde_response_queue.sv \
	  QUEUE_DIR=$(QUEUE_DIR)/entry_write QUEUE_RUN_ARGS=+verilator+noassert > $(QUEUE_DIR)/entry_write.test.log 2>&1; then \
	  echo "test-response-queue: the queue with entry 8's write fault passed"; exit 1; fi
	@grep -q "QUEUE FAIL" $(QUEUE_DIR)/entry_write.test.log || \
	  { echo "test-response-queue: the fault failed for another reason"; tail -n 5 $(QUEUE_DIR)/entry_write.test.log; exit 1; }
	@grep "QUEUE FAIL" $(QUEUE_DIR)/entry_write.test.log | head -n 1
	@echo "test-response-queue: entry 8's write fault fails as it must"
