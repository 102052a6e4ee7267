SCAN_WORK ?= build/scan/$(notdir $(BUILD_DIR))
SCAN_CHAINS := $(BUILD_DIR)/scan_chains.json
SIM := $(PYTHON) tests/scan/sim.py
# the placed database that the chains are stitched in; the grade stitches its spare flops too
STITCH_FROM ?= $(BUILD_DIR)/6_place.odb

# SIM_NETLIST=final runs both simulations on the back end's netlist
SIM_NETLIST ?= stage
ifeq ($(SIM_NETLIST),final)
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
RESET_NETLIST ?= $(BUILD_DIR)/final.v
else
SCAN_NETLIST ?= $(BUILD_DIR)/7_scan.v
RESET_NETLIST ?= $(BUILD_DIR)/1_synth.v
endif
SCAN_NETLIST_DEPENDS := $(if $(filter $(BUILD_DIR)/7_scan.v,$(SCAN_NETLIST)),stitch)
RESET_NETLIST_DEPENDS := $(if $(filter $(BUILD_DIR)/1_synth.v,$(RESET_NETLIST)),synth)

.PHONY: stitch scan-sim scan-sim-broken reset-sim reset-sim-short scan-checks

stitch: place
	@$(STAGE) stitch --inputs scripts/scan_stitch.py $(STITCH_FROM) \
	  --outputs $(BUILD_DIR)/7_scan.odb $(BUILD_DIR)/7_scan.v $(SCAN_CHAINS) $(BUILD_DIR)/reports/scan_chains.txt \
	  -- $(OPENROAD_PYTHON) scripts/scan_stitch.py $(STITCH_FROM) $(BUILD_DIR)/7_scan.odb \
	  --report $(BUILD_DIR)/reports/scan_chains.txt --chains $(SCAN_CHAINS) --netlist $(BUILD_DIR)/7_scan.v
	@head -5 $(BUILD_DIR)/reports/scan_chains.txt

scan-sim: $(SCAN_NETLIST_DEPENDS)
	@$(SIM) --work $(SCAN_WORK)/shift --netlist $(SCAN_NETLIST) shift --chains $(SCAN_CHAINS)

# each must fail: two flops' scan inputs swapped in a copy of the netlist, then one chain's parity flipped
scan-sim-broken: $(SCAN_NETLIST_DEPENDS)
	@$(SIM) --work $(SCAN_WORK)/shift_swap --netlist $(SCAN_NETLIST) --expect-fail shift --chains $(SCAN_CHAINS) \
	  --fault swap
	@$(SIM) --work $(SCAN_WORK)/shift_parity --netlist $(SCAN_NETLIST) --expect-fail shift --chains $(SCAN_CHAINS) \
	  --fault parity

reset-sim: $(RESET_NETLIST_DEPENDS)
	@$(SIM) --work $(SCAN_WORK)/reset --netlist $(RESET_NETLIST) reset

# must fail: 2.5 ns resets end before either synchroniser has passed them on
reset-sim-short: $(RESET_NETLIST_DEPENDS)
	@$(SIM) --work $(SCAN_WORK)/reset_short --netlist $(RESET_NETLIST) --expect-fail reset --scenarios both \
	  --core-ns 2.5 --apb-ns 2.5

scan-checks: scan-sim scan-sim-broken reset-sim reset-sim-short
