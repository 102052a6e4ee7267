# ECO 2 after the edit: the changed nets routed on M2 to M5 in a scratch session that holds every other wire, their
# wiring spliced into the edited database's DEF, and the ECO database finished in ECO2_DIR with the grade's fill
ifndef ECO2_FINISH_MK
ECO2_FINISH_MK := 1

ECO2_DIR ?= build/eco2
ECO2_ROUTE_DIR ?= build/eco2-route
ECO2_STAGE := $(PYTHON) scripts/stage.py --build $(ECO2_DIR)
ECO2_EDIT_ODB := $(ECO2_DIR)/eco2_edit.odb
ECO2_NETS := $(ECO2_DIR)/reports/eco2_nets.txt
# the edit's changed nets with the held nets that routing released, and those alone
ECO2_ROUTED_NETS := $(ECO2_DIR)/reports/eco2_routed_nets.txt
ECO2_RELEASED_NETS := $(ECO2_DIR)/reports/eco2_released_nets.txt
ECO2_EDIT_DEF := $(ECO2_DIR)/eco2_edit.def
ECO2_ROUTED_DEF := $(ECO2_ROUTE_DIR)/eco2_routed.def
ECO2_SPLICED_DEF := $(ECO2_DIR)/eco2_route.def
# the grade's final database, which the ECO starts from and is compared with
ECO2_REFERENCE_DEF ?= $(GRADE_BUILD)/final.def
ECO2_REFERENCE_GDS ?= $(GRADE_BUILD)/final.gds
ECO2_SDC_FILE := constraints/hde_937_flow.sdc
ECO2_SDC_INPUTS := $(ECO2_SDC_FILE) constraints/hde_flow.sdc constraints/hde_operation.sdc constraints/hde_common.sdc \
  constraints/hde_crossing.sdc
ECO2_TECH_LEF := $(KIT_DIR)/asap7_tech_m7.lef
ECO2_LAYERS := M2 M3 M4 M5
# layers that routing on M2 to M5 may change in the GDS; every other layer, M1 among them, must stay as it is
ECO2_MASK_LAYERS := V1 M2 V2 M3 V3 M4 V4 M5
DEF_SPLICE := $(PYTHON) scripts/def_splice.py
# the lists go last, since they would take the file names that follow them
DEF_COMPARE_LISTS = --lef $(ECO2_TECH_LEF) --layers $(ECO2_LAYERS)
GDS_LAYER_DIFF_LISTS = --tech $(KIT_DIR)/asap7_m7.lyt --may-differ $(ECO2_MASK_LAYERS)

ECO2_CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# $(1): DEF with the changed nets unrouted, $(2): changed nets, $(3): scratch folder, $(4): routed DEF (stripped,
# since a caller may break its line before it), $(5): spliced DEF, $(6): report folder. In each of at most three
# rounds, a held net that the router leaves in a violation with a changed net loses its wiring and is routed with
# them in the next, and a violation on a changed net that the check of the spliced DEF finds becomes a blockage.
# The nets routed in the end are written to $(6)/eco2_routed_nets.txt and those released to
# $(6)/eco2_released_nets.txt
define eco2_route
cp $(2) $(3)/eco2_round_nets.txt; cp $(1) $(3)/eco2_round.def; : > $(3)/eco2_released.txt; : > $(3)/eco2_rounds.txt; \
: > $(3)/eco2_blockages.txt; \
for round in 1 2 3; do \
  $(DEF_SPLICE) pins $(3)/eco2_round.def --reference $(ECO2_REFERENCE_DEF) --nets $(3)/eco2_round_nets.txt \
    --lef $(ECO2_TECH_LEF) $(ECO2_CELL_LEFS) --out-lef $(3)/eco2_pin_masters.lef --out-swaps $(3)/eco2_pin_masters.txt \
    --report $(6)/eco2_pins.txt > $(3)/eco2_pins.log 2>&1 || { cat $(3)/eco2_pins.log; exit 1; }; \
  rm -f $(3)/reports/eco2_route_release.txt; \
  if ! env ECO2_DEF=$(3)/eco2_round.def ECO2_NETS=$(3)/eco2_round_nets.txt ECO2_REPORTS=$(3)/reports \
    ECO2_ROUTED_DEF=$(strip $(4)) ECO2_PIN_LEF=$(3)/eco2_pin_masters.lef ECO2_PIN_SWAPS=$(3)/eco2_pin_masters.txt \
    ECO2_BLOCKAGES=$(3)/eco2_blockages.txt $(OPENROAD) $(FLOW_DIR)/eco2_route.tcl > $(3)/eco2_route.log 2>&1; then \
    test $$round -lt 3 && test -s $(3)/reports/eco2_route_release.txt || { tail -n 20 $(3)/eco2_route.log; exit 1; }; \
    echo "round $$round: $$(grep -c . $(3)/reports/eco2_route_release.txt) held nets in routing violations released:" \
      $$(cat $(3)/reports/eco2_route_release.txt) >> $(3)/eco2_rounds.txt; \
    cat $(3)/reports/eco2_route_release.txt >> $(3)/eco2_released.txt; \
    cat $(3)/reports/eco2_route_release.txt >> $(3)/eco2_round_nets.txt; \
    $(DEF_SPLICE) strip $(1) --nets $(3)/eco2_released.txt --out $(3)/eco2_round.def > $(3)/eco2_strip.log 2>&1 \
      || { cat $(3)/eco2_strip.log; exit 1; }; \
    continue; \
  fi; \
  $(DEF_SPLICE) splice $(3)/eco2_round.def $(strip $(4)) --nets $(3)/eco2_round_nets.txt --lef $(ECO2_TECH_LEF) \
    --layers $(ECO2_LAYERS) --out $(5) --report $(6)/eco2_splice.txt > $(3)/eco2_splice.log 2>&1 \
    || { cat $(3)/eco2_splice.log; exit 1; }; \
  env ECO2_CHECK_DEF=$(5) ECO2_NETS=$(3)/eco2_round_nets.txt ECO2_REPORTS=$(3)/reports \
    ECO2_BLOCKAGES=$(3)/eco2_check_blockages.txt $(OPENROAD) $(FLOW_DIR)/eco2_route.tcl > $(3)/eco2_route_check.log 2>&1 \
    || { tail -n 20 $(3)/eco2_route_check.log; exit 1; }; \
  echo "round $$round: $$(tail -n 1 $(3)/eco2_route_check.log)" >> $(3)/eco2_rounds.txt; \
  test -s $(3)/eco2_check_blockages.txt || break; \
  test $$round -lt 3 || { tail -n 1 $(3)/eco2_route_check.log; exit 1; }; \
  cat $(3)/eco2_check_blockages.txt >> $(3)/eco2_blockages.txt; \
done; \
cat $(3)/eco2_rounds.txt >> $(3)/reports/eco2_route.txt; \
cp $(3)/eco2_round_nets.txt $(6)/eco2_routed_nets.txt; cp $(3)/eco2_released.txt $(6)/eco2_released_nets.txt; \
cp $(3)/reports/eco2_route.txt $(3)/reports/eco2_route_nets.txt $(3)/reports/eco2_route_check.rpt $(6)/
endef

.PHONY: eco2-route eco2-final eco2-gds eco2-views eco2-views-commit eco2-masks eco2-route-rehearsal test-eco2-route \
  test-eco2-route-check test-eco2-masks test-eco2-pins eco2-tests

eco2-route: eco2-edit
	@mkdir -p $(ECO2_ROUTE_DIR)/reports $(ECO2_DIR)/reports
	@$(ECO2_STAGE) eco2-route --inputs $(FLOW_DIR)/eco2_route.tcl scripts/def_splice.py $(KIT_TCL) $(ECO2_TECH_LEF) \
	  $(ECO2_CELL_LEFS) $(ECO2_EDIT_ODB) $(ECO2_NETS) $(ECO2_REFERENCE_DEF) --env GRT_ADJUSTMENT \
	  --outputs $(ECO2_EDIT_DEF) $(ECO2_SPLICED_DEF) $(ECO2_DIR)/reports/eco2_pins.txt $(ECO2_DIR)/reports/eco2_route.txt \
	  $(ECO2_DIR)/reports/eco2_splice.txt $(ECO2_DIR)/reports/eco2_route_compare.txt $(ECO2_ROUTED_NETS) \
	  $(ECO2_RELEASED_NETS) -- sh -c 'echo "read_db $(ECO2_EDIT_ODB); write_def $(ECO2_EDIT_DEF)" | $(OPENROAD) && \
	  $(call eco2_route,$(ECO2_EDIT_DEF),$(ECO2_NETS),$(ECO2_ROUTE_DIR),$(ECO2_ROUTED_DEF),$(ECO2_SPLICED_DEF),\
	  $(ECO2_DIR)/reports) && \
	  $(DEF_SPLICE) compare $(ECO2_REFERENCE_DEF) $(ECO2_SPLICED_DEF) --nets $(ECO2_ROUTED_NETS) \
	  --report $(ECO2_DIR)/reports/eco2_route_compare.txt $(DEF_COMPARE_LISTS)'
	@tail -n 2 $(ECO2_DIR)/reports/eco2_pins.txt
	@cat $(ECO2_DIR)/reports/eco2_route.txt $(ECO2_DIR)/reports/eco2_splice.txt $(ECO2_DIR)/reports/eco2_route_compare.txt

# the edited database with the spliced wiring read into it; write_def must then give back the spliced DEF
eco2-final: eco2-route
	@$(ECO2_STAGE) eco2-final --inputs $(FLOW_DIR)/eco2_final.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/timing.tcl \
	  $(FLOW_DIR)/summary.tcl $(KIT_TCL) $(ECO2_SDC_INPUTS) $(ECO2_EDIT_ODB) $(ECO2_ROUTED_NETS) $(ECO2_RELEASED_NETS) \
	  $(ECO2_SPLICED_DEF) \
	  --env FILL_CELLS RCX_RULES \
	  --outputs $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.def $(ECO2_DIR)/final.v $(ECO2_DIR)/final.spef \
	  -- sh -c 'env BUILD_DIR=$(ECO2_DIR) SDC_FILE=$(ECO2_SDC_FILE) ECO2_EDIT_ODB=$(ECO2_EDIT_ODB) ECO2_NETS=$(ECO2_ROUTED_NETS) \
	  ECO2_RELEASED=$(ECO2_RELEASED_NETS) \
	  ECO2_SPLICED_DEF=$(ECO2_SPLICED_DEF) $(OPENROAD) $(FLOW_DIR)/eco2_final.tcl && \
	  cmp $(ECO2_DIR)/final.def $(ECO2_SPLICED_DEF)'
	@cat $(ECO2_DIR)/reports/final_summary.txt

eco2-gds: eco2-final
	@$(ECO2_STAGE) eco2-gds --inputs scripts/stream_gds.py $(KIT_DIR)/asap7_m7.lyt $(ECO2_DIR)/final.def $(GDS_FILES) \
	  --outputs $(ECO2_DIR)/final.gds -- $(PYTHON_EXE) scripts/stream_gds.py --tech $(KIT_DIR)/asap7_m7.lyt \
	  --def $(ECO2_DIR)/final.def --top $(DESIGN) --gds $(GDS_FILES) --black-box '$(GDS_BLACK_BOX)' \
	  --out $(ECO2_DIR)/final.gds

# hand-off views, written by the grade's view stages in ECO2_DIR; the abstract must equal the grade's
ECO2_VIEWS_DIR = views/eco2
ECO2_GRADE_LEF ?= views/hde_937/hde.lef

eco2-views: eco2-gds
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) GRADE=hde_937 -o gds -o final -o eco -o route views
	@cmp $(ECO2_DIR)/views/hde.lef $(ECO2_GRADE_LEF) && echo "eco2-views: hde.lef equals $(ECO2_GRADE_LEF)"

eco2-views-commit: eco2-views
	@mkdir -p $(ECO2_VIEWS_DIR)
	@cp $(addprefix $(ECO2_DIR)/views/,$(COMMITTED_VIEWS)) $(ECO2_VIEWS_DIR)/
	@echo "eco2-views-commit: $(COMMITTED_VIEWS) copied to $(ECO2_VIEWS_DIR)/"

# the masks that ECO 2 changes: the grade's and the ECO's GDS compared layer by layer, and the two DEFs net by net,
# supply nets included
eco2-masks: eco2-gds
	@status=0; $(PYTHON_EXE) scripts/gds_layer_diff.py $(ECO2_REFERENCE_GDS) $(ECO2_DIR)/final.gds \
	  --report $(ECO2_DIR)/reports/eco2_masks.txt $(GDS_LAYER_DIFF_LISTS) > $(ECO2_DIR)/logs/eco2_masks.log 2>&1 \
	  || status=1; grep -v ": unchanged" $(ECO2_DIR)/reports/eco2_masks.txt || tail -n 5 $(ECO2_DIR)/logs/eco2_masks.log; \
	  $(DEF_SPLICE) compare $(ECO2_REFERENCE_DEF) $(ECO2_DIR)/final.def --nets $(ECO2_ROUTED_NETS) \
	  --report $(ECO2_DIR)/reports/eco2_wiring.txt $(DEF_COMPARE_LISTS) > $(ECO2_DIR)/logs/eco2_wiring.log 2>&1 \
	  || status=1; \
	  cat $(ECO2_DIR)/reports/eco2_wiring.txt 2>/dev/null || tail -n 5 $(ECO2_DIR)/logs/eco2_wiring.log; \
	  echo "eco2-masks: exit $$status"; exit $$status

# the machinery on the grade alone: the nets of the list lose their wiring in a copy of the grade's DEF, are routed
# and spliced back, and every other net must come out identical
ECO2_REHEARSAL_DIR ?= $(ECO2_ROUTE_DIR)/rehearsal
ECO2_REHEARSAL_NETS ?= tests/cases/eco2_route_rehearsal_nets.txt

eco2-route-rehearsal:
	@mkdir -p $(ECO2_REHEARSAL_DIR)/reports
	@$(DEF_SPLICE) strip $(ECO2_REFERENCE_DEF) --nets $(ECO2_REHEARSAL_NETS) --out $(ECO2_REHEARSAL_DIR)/stripped.def
	@$(call eco2_route,$(ECO2_REHEARSAL_DIR)/stripped.def,$(ECO2_REHEARSAL_NETS),$(ECO2_REHEARSAL_DIR),\
	  $(ECO2_REHEARSAL_DIR)/routed.def,$(ECO2_REHEARSAL_DIR)/spliced.def,$(ECO2_REHEARSAL_DIR))
	@cat $(ECO2_REHEARSAL_DIR)/eco2_route.txt $(ECO2_REHEARSAL_DIR)/eco2_route_nets.txt
	@$(DEF_SPLICE) compare $(ECO2_REFERENCE_DEF) $(ECO2_REHEARSAL_DIR)/spliced.def --nets $(ECO2_REHEARSAL_NETS) \
	  --report $(ECO2_REHEARSAL_DIR)/eco2_route_compare.txt $(DEF_COMPARE_LISTS)

# must fail: the ECO's DEF with a held net moved by a track, an M6 wire on a changed net and a VDD path removed, and
# the splice of a routed DEF with that M6 wire
ECO2_FINISH_TEST_DIR ?= $(F3_DIR)/eco2
ECO2_TEST_DEF ?= $(ECO2_DIR)/final.def
ECO2_TEST_ROUTED_DEF ?= $(ECO2_ROUTED_DEF)
ECO2_TEST_EDIT_DEF ?= $(ECO2_EDIT_DEF)
ECO2_TEST_NETS ?= $(ECO2_ROUTED_NETS)

test-eco2-route:
	@mkdir -p $(ECO2_FINISH_TEST_DIR)
	@$(PYTHON) tests/cases/eco2_route_bad_def.py $(ECO2_TEST_DEF) $(ECO2_FINISH_TEST_DIR)/bad_final.def \
	  --nets $(ECO2_TEST_NETS)
	@! $(DEF_SPLICE) compare $(ECO2_REFERENCE_DEF) $(ECO2_FINISH_TEST_DIR)/bad_final.def --nets $(ECO2_TEST_NETS) \
	  $(DEF_COMPARE_LISTS) > $(ECO2_FINISH_TEST_DIR)/bad_final.txt 2>&1
	@for line in "FAIL: NETS: .* outside the changed nets 0 added, 0 removed, 1 differ" "FAIL: power net VDD" \
	  "FAIL: M6 V6 M7" "FAIL: changed net .* off M2-M5: NEW M6"; do \
	  grep "$$line" $(ECO2_FINISH_TEST_DIR)/bad_final.txt || { echo "test-eco2-route: no '$$line'"; exit 1; }; done
	@$(PYTHON) tests/cases/eco2_route_bad_def.py $(ECO2_TEST_ROUTED_DEF) $(ECO2_FINISH_TEST_DIR)/bad_routed.def \
	  --nets $(ECO2_TEST_NETS) --plant m6
	@! $(DEF_SPLICE) splice $(ECO2_TEST_EDIT_DEF) $(ECO2_FINISH_TEST_DIR)/bad_routed.def --nets $(ECO2_TEST_NETS) \
	  --lef $(ECO2_TECH_LEF) --layers $(ECO2_LAYERS) --out $(ECO2_FINISH_TEST_DIR)/bad_spliced.def \
	  > $(ECO2_FINISH_TEST_DIR)/bad_splice.txt 2>&1
	@grep "FAIL: .* has wiring off M2-M5: NEW M6" $(ECO2_FINISH_TEST_DIR)/bad_splice.txt
	@test ! -f $(ECO2_FINISH_TEST_DIR)/bad_spliced.def
	@echo "test-eco2-route: the comparison failed on the moved wire, the M6 wire and the VDD path, and the splice" \
	  "refused the M6 wire, as they must"

# must fail: the check of the routing, on the ECO's DEF with a held net moved by a track and listed as the changed one
test-eco2-route-check:
	@mkdir -p $(ECO2_FINISH_TEST_DIR)/check
	@net=$$($(PYTHON) tests/cases/eco2_route_bad_def.py $(ECO2_TEST_DEF) $(ECO2_FINISH_TEST_DIR)/moved.def \
	  --nets $(ECO2_TEST_NETS) --plant moved | sed -n 's/^eco2_route_bad_def: \(.*\) moved by .*/\1/p'); \
	  test -n "$$net" || { echo "test-eco2-route-check: no net moved"; exit 1; }; \
	  echo "$$net" > $(ECO2_FINISH_TEST_DIR)/moved_nets.txt; \
	  env ECO2_CHECK_DEF=$(ECO2_FINISH_TEST_DIR)/moved.def ECO2_NETS=$(ECO2_FINISH_TEST_DIR)/moved_nets.txt \
	  ECO2_REPORTS=$(ECO2_FINISH_TEST_DIR)/check ECO2_BLOCKAGES=$(ECO2_FINISH_TEST_DIR)/moved_blockages.txt \
	  $(OPENROAD) $(FLOW_DIR)/eco2_route.tcl > $(ECO2_FINISH_TEST_DIR)/moved_check.log 2>&1 \
	  || { tail -n 20 $(ECO2_FINISH_TEST_DIR)/moved_check.log; exit 1; }; \
	  grep "check of .*: [1-9][0-9]* violations on the changed nets" $(ECO2_FINISH_TEST_DIR)/moved_check.log \
	  && test -s $(ECO2_FINISH_TEST_DIR)/moved_blockages.txt \
	  || { echo "test-eco2-route-check: no violation found on $$net"; exit 1; }
	@echo "test-eco2-route-check: the check found the moved net's violations and made blockages of them, as it must"

# must fail: the ECO's GDS with an M1 and an M6 rectangle added
ECO2_TEST_GDS ?= $(ECO2_DIR)/final.gds

test-eco2-masks:
	@mkdir -p $(ECO2_FINISH_TEST_DIR)
	@$(PYTHON_EXE) tests/cases/eco2_masks_bad_gds.py $(ECO2_TEST_GDS) $(ECO2_FINISH_TEST_DIR)/bad_final.gds
	@! $(PYTHON_EXE) scripts/gds_layer_diff.py $(ECO2_REFERENCE_GDS) $(ECO2_FINISH_TEST_DIR)/bad_final.gds \
	  $(GDS_LAYER_DIFF_LISTS) > $(ECO2_FINISH_TEST_DIR)/bad_masks.txt 2>&1
	@for layer in M1 M6; do grep "FAIL: $$layer ([0-9]*/0): differs by" $(ECO2_FINISH_TEST_DIR)/bad_masks.txt \
	  || { echo "test-eco2-masks: no failure on $$layer"; exit 1; }; done
	@echo "test-eco2-masks: the mask comparison failed on the M1 and M6 rectangles, as it must"

# must fail: the run-time pin masters, once on the grade's DEF with one changed pin's reference via written twice,
# and once with a cell LEF whose pin that takes a new via is too short for a VIA12 pad; no LEF may be written
ECO2_TEST_PINS_REPORT ?= $(ECO2_DIR)/reports/eco2_pins.txt
ECO2_TEST_REFERENCE_DEF ?= $(ECO2_REFERENCE_DEF)

test-eco2-pins:
	@mkdir -p $(ECO2_FINISH_TEST_DIR)/pins
	@rm -f $(ECO2_FINISH_TEST_DIR)/pins/*.lef
	@$(PYTHON) tests/cases/eco2_pins_bad.py vias $(ECO2_TEST_REFERENCE_DEF) $(ECO2_TEST_PINS_REPORT) \
	  $(ECO2_FINISH_TEST_DIR)/pins/two_vias.def
	@! $(DEF_SPLICE) pins $(ECO2_TEST_EDIT_DEF) --reference $(ECO2_FINISH_TEST_DIR)/pins/two_vias.def \
	  --nets $(ECO2_TEST_NETS) --lef $(ECO2_TECH_LEF) $(ECO2_CELL_LEFS) \
	  --out-lef $(ECO2_FINISH_TEST_DIR)/pins/two_vias.lef --out-swaps $(ECO2_FINISH_TEST_DIR)/pins/two_vias.txt \
	  --report $(ECO2_FINISH_TEST_DIR)/pins/two_vias_report.txt > $(ECO2_FINISH_TEST_DIR)/pins/two_vias.log 2>&1
	@grep "FAIL: .* has 2 VIA12 in " $(ECO2_FINISH_TEST_DIR)/pins/two_vias.log \
	  || { echo "test-eco2-pins: no failure on the pin with two vias"; exit 1; }
	@test ! -f $(ECO2_FINISH_TEST_DIR)/pins/two_vias.lef
	@$(PYTHON) tests/cases/eco2_pins_bad.py narrow $(firstword $(ECO2_CELL_LEFS)) $(ECO2_TEST_PINS_REPORT) \
	  $(ECO2_TEST_EDIT_DEF) $(ECO2_FINISH_TEST_DIR)/pins/narrow_cells.lef
	@! $(DEF_SPLICE) pins $(ECO2_TEST_EDIT_DEF) --reference $(ECO2_TEST_REFERENCE_DEF) \
	  --nets $(ECO2_TEST_NETS) --lef $(ECO2_TECH_LEF) $(ECO2_FINISH_TEST_DIR)/pins/narrow_cells.lef \
	  $(wordlist 2,$(words $(ECO2_CELL_LEFS)),$(ECO2_CELL_LEFS)) \
	  --out-lef $(ECO2_FINISH_TEST_DIR)/pins/narrow.lef --out-swaps $(ECO2_FINISH_TEST_DIR)/pins/narrow.txt \
	  --report $(ECO2_FINISH_TEST_DIR)/pins/narrow_report.txt > $(ECO2_FINISH_TEST_DIR)/pins/narrow.log 2>&1
	@grep "FAIL: .* has no room for a VIA12 pad inside its M1" $(ECO2_FINISH_TEST_DIR)/pins/narrow.log \
	  || { echo "test-eco2-pins: no failure on the short pin"; exit 1; }
	@test ! -f $(ECO2_FINISH_TEST_DIR)/pins/narrow.lef
	@echo "test-eco2-pins: the pin masters were refused on the pin with two vias and on the short pin, as they must"

eco2-tests: test-eco2-route test-eco2-route-check test-eco2-masks test-eco2-pins

endif
