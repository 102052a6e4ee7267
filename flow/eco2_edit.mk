# ECO 2 on spare cells of the grade's final database, metal-only, in ECO2_DIR
ECO2_DIR ?= build/eco2
ECO2_BASE ?= build/hde_937
ECO2_CHANGED ?= eco/eco2_changed.txt
ECO2_STAGE := $(PYTHON) scripts/stage.py --build $(ECO2_DIR)
# evaluated when used, since the patched copy may not exist when the makefile is read
ECO2_RTL_FILES = $(ECO2_DIR)/src/rtl/hde_pkg.sv \
  $(filter-out %/hde_pkg.sv,$(sort $(shell ls $(ECO2_DIR)/src/rtl/*.sv 2>/dev/null)))
# the grade's clock, whatever GRADE the caller gives, so that the unchanged logic synthesises as in the grade
ECO2_CLOCK_PERIOD_PS := $(shell sed -n 's/^CLOCK_PERIOD_PS *= *//p' $(FLOW_DIR)/hde_937_config.mk)
export ECO2_CLOCK_PERIOD_PS

.PHONY: eco2-synth eco2-map eco2-edit test-eco2-map test-eco2-reference test-eco2-edit test-eco2-buffer

eco2-synth: kit eco2-source
	@test -n "$(ECO2_CLOCK_PERIOD_PS)" || \
	  { echo "eco2-synth: no CLOCK_PERIOD_PS in $(FLOW_DIR)/hde_937_config.mk"; exit 1; }
	@mkdir -p $(ECO2_DIR)/reports
	@$(ECO2_STAGE) eco2-synth --inputs $(FLOW_DIR)/synth.tcl $(KIT_TCL) $(ECO2_RTL_FILES) \
	  --env $(filter-out RTL_FILES CLOCK_PERIOD_PS,$(SYNTH_ENV)) ECO2_CLOCK_PERIOD_PS --outputs $(ECO2_DIR)/1_synth.v \
	  -- env BUILD_DIR=$(ECO2_DIR) RTL_FILES='$(ECO2_RTL_FILES)' CLOCK_PERIOD_PS=$(ECO2_CLOCK_PERIOD_PS) \
	  yosys -c $(FLOW_DIR)/synth.tcl
	@cp $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/synth.v
	@grep -m 1 -E " cells$$" $(ECO2_DIR)/reports/synth_stat.txt

# the spare gates that a patch may use; flops and ties are left out
ECO2_SPARES = xor2:XOR2x1_ASAP7_75t_L aoi22:AOI22x1_ASAP7_75t_L oai22:OAI22x1_ASAP7_75t_L nand2:NAND2x1_ASAP7_75t_L \
  nor2:NOR2x1_ASAP7_75t_L buf:BUFx2_ASAP7_75t_L inv:INVx1_ASAP7_75t_L
ECO2_LIBERTY = $(sort $(wildcard $(KIT_DIR)/lib/*_SS_*.lib)) $(KIT_DIR)/lib/fakeram_256x64.lib
ECO2_PATCH := $(ECO2_DIR)/eco2_patch.json
ECO2_REFERENCE := $(ECO2_DIR)/reference.v
ECO2_MAP = $(PYTHON) scripts/eco2_map.py --base $(ECO2_BASE)/1_synth.v --patched $(ECO2_DIR)/1_synth.v \
  --changed $(ECO2_CHANGED) --liberty $(ECO2_LIBERTY) --spares $(ECO2_SPARES)
ECO2_SPLICE = $(PYTHON) scripts/splice_reference.py $(ECO2_BASE)/1_synth.v $(ECO2_DIR)/1_synth.v \
  --changed $(ECO2_CHANGED) --liberty $(ECO2_LIBERTY)

# the patch, proved against the patched cone, and sign-off's equivalence reference, whose cone of each changed
# register must equal the old cone with the patch too; the reference with the first listed register left out, which
# keeps its old cone, is the failing case of the equivalence tests
ECO2_LEFT_OUT = $(shell grep -v '^\#' $(ECO2_CHANGED) | head -n 1 | cut -d' ' -f1)
ECO2_REFERENCE_LEFT_OUT := $(ECO2_DIR)/reference_left_out.v

eco2-map: eco2-synth
	@$(ECO2_STAGE) eco2-map --inputs scripts/eco2_map.py scripts/splice_reference.py $(ECO2_CHANGED) \
	  $(ECO2_BASE)/1_synth.v $(ECO2_DIR)/1_synth.v $(ECO2_LIBERTY) --env ECO2_SPARES \
	  --outputs $(ECO2_PATCH) $(ECO2_DIR)/eco2_patch.v $(ECO2_DIR)/reports/eco2_map.txt $(ECO2_REFERENCE) \
	  $(ECO2_DIR)/reports/eco2_reference.txt $(ECO2_DIR)/reports/eco2_reference_proof.txt $(ECO2_REFERENCE_LEFT_OUT) \
	  $(ECO2_DIR)/reports/eco2_reference_left_out.txt \
	  -- sh -c '$(ECO2_MAP) --work $(ECO2_DIR)/map --patch $(ECO2_PATCH) --verilog $(ECO2_DIR)/eco2_patch.v \
	  --report $(ECO2_DIR)/reports/eco2_map.txt && \
	  $(ECO2_SPLICE) --out $(ECO2_REFERENCE) --report $(ECO2_DIR)/reports/eco2_reference.txt && \
	  $(ECO2_MAP) --work $(ECO2_DIR)/map --patch $(ECO2_PATCH) --prove --netlist $(ECO2_REFERENCE) \
	  --report $(ECO2_DIR)/reports/eco2_reference_proof.txt && \
	  $(ECO2_SPLICE) --leave-out "$(ECO2_LEFT_OUT)" --out $(ECO2_REFERENCE_LEFT_OUT) \
	  --report $(ECO2_DIR)/reports/eco2_reference_left_out.txt'
	@sed -n '/^gate kind/q;p' $(ECO2_DIR)/reports/eco2_map.txt | grep -v "^  "
	@cat $(ECO2_DIR)/reports/eco2_reference_proof.txt

export ECO2_SPARES

# the patch on the grade's final database, with the func constraints for the timing of the new paths; the edited
# database's netlist is proved against the patch, so that every net of the edit is checked by function
ECO2_START ?= $(ECO2_BASE)/final.odb
ECO2_SDC ?= constraints/hde_937_func.sdc

eco2-edit: eco2-map
	@$(ECO2_STAGE) eco2-edit --inputs scripts/eco2_edit.py scripts/eco2_map.py $(FLOW_DIR)/corners.tcl \
	  $(FLOW_DIR)/timing.tcl $(KIT_TCL) $(KIT_DIR)/set_rc.tcl $(SDC_INPUTS) $(ECO2_PATCH) $(ECO2_START) \
	  $(ECO2_BASE)/1_synth.v $(ECO2_DIR)/1_synth.v $(ECO2_LIBERTY) --env DONT_USE_CELLS GRT_SLEW_MARGIN_PCT \
	  --outputs $(ECO2_DIR)/eco2_edit.odb $(ECO2_DIR)/eco2_edit.v $(ECO2_DIR)/reports/eco2_nets.txt \
	  $(ECO2_DIR)/reports/eco2_edit.txt $(ECO2_DIR)/reports/eco2_edit_proof.txt \
	  -- sh -c 'SDC_FILE=$(ECO2_SDC) $(OPENROAD_PYTHON) scripts/eco2_edit.py $(ECO2_START) $(ECO2_DIR)/eco2_edit.odb \
	  --patch $(ECO2_PATCH) --liberty $(ECO2_LIBERTY) --rc $(KIT_DIR)/set_rc.tcl \
	  --slew-margin-pct $(GRT_SLEW_MARGIN_PCT) --verilog $(ECO2_DIR)/eco2_edit.v \
	  --nets $(ECO2_DIR)/reports/eco2_nets.txt --report $(ECO2_DIR)/reports/eco2_edit.txt && \
	  $(ECO2_MAP) --work $(ECO2_DIR)/map_edit --patch $(ECO2_PATCH) --prove --netlist $(ECO2_DIR)/eco2_edit.v \
	  --report $(ECO2_DIR)/reports/eco2_edit_proof.txt'
	@grep -E "^(free spares|buffer|wires|cells|changed nets|dont_touch|u_|  through|  before|design worst)" \
	  $(ECO2_DIR)/reports/eco2_edit.txt
	@cat $(ECO2_DIR)/reports/eco2_edit_proof.txt

ECO2_TEST_DIR ?= $(ECO2_DIR)/tests

# must fail: the patch with one gate replaced by the cell of the complementary function
test-eco2-map: eco2-map
	@mkdir -p $(ECO2_TEST_DIR)
	@$(PYTHON) tests/cases/eco2_map_inverted_gate.py $(ECO2_PATCH) $(ECO2_TEST_DIR)/inverted_gate.json
	@if $(ECO2_MAP) --work $(ECO2_TEST_DIR)/map --patch $(ECO2_TEST_DIR)/inverted_gate.json --prove \
	  --report $(ECO2_TEST_DIR)/inverted_gate.txt > $(ECO2_TEST_DIR)/inverted_gate.log 2>&1; then \
	  echo "test-eco2-map: the proof passed a patch with an inverted gate"; exit 1; fi
	@grep "against the patched cone: not equivalent" $(ECO2_TEST_DIR)/inverted_gate.log || \
	  { echo "test-eco2-map: the proof failed for another reason"; tail -n 5 $(ECO2_TEST_DIR)/inverted_gate.log; exit 1; }
	@echo "test-eco2-map: the proof failed on the inverted gate, as it must"

# must fail: the reference with the first changed register left out, which differs from the patch there; the
# patched cone is still proved in the same run
test-eco2-reference: eco2-map
	@mkdir -p $(ECO2_TEST_DIR)
	@if $(ECO2_MAP) --work $(ECO2_TEST_DIR)/map --patch $(ECO2_PATCH) --prove --netlist $(ECO2_REFERENCE_LEFT_OUT) \
	  --report $(ECO2_TEST_DIR)/reference_left_out.txt > $(ECO2_TEST_DIR)/reference_left_out.log 2>&1; then \
	  echo "test-eco2-reference: the proof passed the reference with $(ECO2_LEFT_OUT) left out"; exit 1; fi
	@grep -F "left out 1: $(ECO2_LEFT_OUT)" $(ECO2_DIR)/reports/eco2_reference_left_out.txt
	@grep "against the patched cone: equivalent" $(ECO2_TEST_DIR)/reference_left_out.log && \
	  grep "against the cone of .*reference_left_out.v: not equivalent" $(ECO2_TEST_DIR)/reference_left_out.log || \
	  { echo "test-eco2-reference: the proof failed for another reason"; \
	  tail -n 5 $(ECO2_TEST_DIR)/reference_left_out.log; exit 1; }
	@echo "test-eco2-reference: the proof failed on the reference with $(ECO2_LEFT_OUT) left out, as it must"

# must fail: the edited database with one free spare moved by a site; the edited database itself must pass
test-eco2-edit: eco2-edit
	@mkdir -p $(ECO2_TEST_DIR)
	@$(OPENROAD_PYTHON) scripts/eco2_edit.py $(ECO2_START) $(ECO2_DIR)/eco2_edit.odb --compare \
	  > $(ECO2_TEST_DIR)/compare_edit.log 2>&1 || { echo "test-eco2-edit: the edited database fails"; \
	  tail -n 5 $(ECO2_TEST_DIR)/compare_edit.log; exit 1; }
	@$(OPENROAD_PYTHON) tests/cases/eco2_edit_moved_spare.py $(ECO2_DIR)/eco2_edit.odb $(ECO2_TEST_DIR)/moved_spare.odb \
	  > $(ECO2_TEST_DIR)/moved_spare_plant.log 2>&1 || { tail -n 5 $(ECO2_TEST_DIR)/moved_spare_plant.log; exit 1; }
	@if $(OPENROAD_PYTHON) scripts/eco2_edit.py $(ECO2_START) $(ECO2_TEST_DIR)/moved_spare.odb --compare \
	  > $(ECO2_TEST_DIR)/moved_spare.log 2>&1; then \
	  echo "test-eco2-edit: the cell check passed a moved spare"; exit 1; fi
	@grep "eco2_edit: location of spare_" $(ECO2_TEST_DIR)/moved_spare.log || \
	  { echo "test-eco2-edit: the check failed for another reason"; tail -n 5 $(ECO2_TEST_DIR)/moved_spare.log; exit 1; }
	@echo "test-eco2-edit: the cell check failed on the moved spare, as it must"

# the spare buffer rule: with a margin below the slew limit that no real run uses, the longest new nets exceed the
# capacity of their spare drivers at SS and must each go through a free spare BUFx2, and the edited netlist with
# the buffers must still prove against the patched cone; the edit of the build is left as it is
ECO2_TEST_BUFFER_MARGIN_PCT ?= 30

test-eco2-buffer: eco2-edit
	@mkdir -p $(ECO2_TEST_DIR)/buffer
	@SDC_FILE=$(ECO2_SDC) $(OPENROAD_PYTHON) scripts/eco2_edit.py $(ECO2_START) $(ECO2_TEST_DIR)/buffer/eco2_edit.odb \
	  --patch $(ECO2_PATCH) --liberty $(ECO2_LIBERTY) --rc $(KIT_DIR)/set_rc.tcl \
	  --slew-margin-pct $(ECO2_TEST_BUFFER_MARGIN_PCT) --verilog $(ECO2_TEST_DIR)/buffer/eco2_edit.v \
	  --nets $(ECO2_TEST_DIR)/buffer/eco2_nets.txt --report $(ECO2_TEST_DIR)/buffer/eco2_edit.txt \
	  > $(ECO2_TEST_DIR)/buffer/eco2_edit.log 2>&1 || { echo "test-eco2-buffer: the edit failed"; \
	  tail -n 5 $(ECO2_TEST_DIR)/buffer/eco2_edit.log; exit 1; }
	@grep "^buffer spare_g[0-9]*_buf_[0-9]* on " $(ECO2_TEST_DIR)/buffer/eco2_edit.txt || \
	  { echo "test-eco2-buffer: no spare buffer taken at a margin of $(ECO2_TEST_BUFFER_MARGIN_PCT)%"; exit 1; }
	@grep "^cells .*none added, removed, moved, resized or reoriented" $(ECO2_TEST_DIR)/buffer/eco2_edit.txt
	@$(ECO2_MAP) --work $(ECO2_TEST_DIR)/buffer/map --patch $(ECO2_PATCH) --prove \
	  --netlist $(ECO2_TEST_DIR)/buffer/eco2_edit.v --report $(ECO2_TEST_DIR)/buffer/eco2_edit_proof.txt \
	  > $(ECO2_TEST_DIR)/buffer/proof.log 2>&1 || { echo "test-eco2-buffer: the buffered edit does not prove"; \
	  tail -n 5 $(ECO2_TEST_DIR)/buffer/proof.log; exit 1; }
	@grep "against the cone of .*eco2_edit.v: equivalent" $(ECO2_TEST_DIR)/buffer/proof.log
	@echo "test-eco2-buffer: spare buffers were taken at a margin of $(ECO2_TEST_BUFFER_MARGIN_PCT)% and the edit proves"
