# ECO 2, the drain idle bit STATUS[5], on the grade's sources: rtl/, tb/ and model/ of release 1.1 with ECO 1, the
# grade's patch and ECO 2's patch, in build/eco2/src. The guard lets the file be named with -f beside a Makefile
# that includes it.
ifndef ECO2_MK
ECO2_MK := 1

ECO2_DIR ?= build/eco2
ECO2_STAGE := $(PYTHON) scripts/stage.py --build $(ECO2_DIR)
ECO2_SOURCES := $(sort $(shell find rtl tb model -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null))

.PHONY: eco2-source eco2-window-sim test-eco2-window test-eco2-bench

eco2-source:
	@mkdir -p $(ECO2_DIR)
	@$(ECO2_STAGE) eco2-source --inputs eco/eco1.patch grade/hde_937.patch eco/eco2.patch $(ECO2_SOURCES) \
	  --outputs $(ECO2_DIR)/src/rtl/hde.sv $(ECO2_DIR)/src/rtl/hde_drain.sv $(ECO2_DIR)/src/tb/hde_tb.sv \
	  -- sh -c 'rm -rf $(ECO2_DIR)/src && mkdir -p $(ECO2_DIR)/src && cp -r rtl tb model $(ECO2_DIR)/src/ && \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_DIR)/src -i $(abspath tb/hde_tb.patch) && \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_DIR)/src -i $(abspath eco/eco1.patch) && \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_DIR)/src -i $(abspath grade/hde_937.patch) && \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_DIR)/src -i $(abspath eco/eco2.patch)'

# the grade's drain simulation on the ECO's drain, with drain_idle compared at every edge (DRAIN_IDLE); it does not
# remake the source copy, so a fault planted there is simulated as it stands
ECO2_WINDOW_DIR ?= $(ECO2_DIR)/window
ECO2_DRAIN ?= $(ECO2_DIR)/src/rtl/hde_drain.sv
ECO2_WINDOW_SOURCES = $(ECO2_DIR)/src/rtl/hde_pkg.sv $(ECO2_DIR)/src/rtl/hde_clock_gate.sv $(ECO2_DRAIN) \
  tb/models/ICGx1_ASAP7_75t_L.sv grade/hde_937_error_window_tb.sv

eco2-window-sim:
	@for file in $(ECO2_WINDOW_SOURCES); do test -f $$file || { echo "eco2-window-sim: $$file is missing"; exit 1; }; done
	@rm -rf $(ECO2_WINDOW_DIR)/obj && mkdir -p $(ECO2_WINDOW_DIR)/obj
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DDRAIN_IDLE --top-module hde_937_error_window_tb \
	  -Mdir $(ECO2_WINDOW_DIR)/obj -o window $(ECO2_WINDOW_SOURCES) > $(ECO2_WINDOW_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(ECO2_WINDOW_DIR)/build.log; exit 1; }
	@$(ECO2_WINDOW_DIR)/obj/window > $(ECO2_WINDOW_DIR)/run.log 2>&1; \
	  status=$$?; grep -E "WINDOW FAIL" $(ECO2_WINDOW_DIR)/run.log | head -n 5; \
	  grep -v "^- " $(ECO2_WINDOW_DIR)/run.log | tail -n 3; \
	  test $$status = 0 && test "$$(grep -v "^- " $(ECO2_WINDOW_DIR)/run.log | tail -n 1)" = "WINDOW PASS"

# must fail: the ECO's drain with each fault of the bit's edges, patched into a scratch copy
ECO2_WINDOW_FAULTS := rise_at_handshake rise_on_bvalid rise_late fall_late error_idle

test-eco2-window:
	@for fault in $(ECO2_WINDOW_FAULTS); do \
	  mkdir -p $(ECO2_WINDOW_DIR)/$$fault && \
	  patch -s -o - $(ECO2_DIR)/src/rtl/hde_drain.sv tests/cases/eco2_$$fault.patch \
	    > $(ECO2_WINDOW_DIR)/$$fault/hde_drain.sv || exit 1; \
	  if $(MAKE) --no-print-directory -f Makefile -f flow/eco2.mk eco2-window-sim \
	    ECO2_DRAIN=$(ECO2_WINDOW_DIR)/$$fault/hde_drain.sv ECO2_WINDOW_DIR=$(ECO2_WINDOW_DIR)/$$fault \
	    > $(ECO2_WINDOW_DIR)/$$fault.test.log 2>&1; then \
	    echo "test-eco2-window: the drain with $$fault passed"; exit 1; fi; \
	  grep -q "WINDOW FAIL drain_idle" $(ECO2_WINDOW_DIR)/$$fault.test.log || \
	    { echo "test-eco2-window: $$fault failed for another reason"; tail -n 5 $(ECO2_WINDOW_DIR)/$$fault.test.log; exit 1; }; \
	  echo "test-eco2-window: $$fault fails as it must"; done

# the bench's drain run, which holds the drain_idle run, at three clk_core periods and two pclk phases on the ECO's
# sources, with the faults that it must catch; each must fail at every point
ECO2_BENCH_FAULTS := polarity bit_position reset_value address_wait no_response_wait enable_gated rise_at_handshake \
  rise_on_bvalid rise_late error_idle

test-eco2-bench: eco2-source
	@$(PYTHON) scripts/clock_ratios.py --design eco/hde_937_eco2.json --run drain --work $(ECO2_DIR)/bench \
	  --tree eco2=$(ECO2_DIR)/src --periods "1.25 1.0667 1.0" \
	  $(foreach fault,$(ECO2_BENCH_FAULTS),--fault tests/cases/eco2_$(fault).patch) > $(ECO2_DIR)/bench.txt 2>&1; \
	  status=$$?; cat $(ECO2_DIR)/bench.txt; exit $$status

endif
