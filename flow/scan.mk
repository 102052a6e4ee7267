SCAN_CHAINS := $(BUILD_DIR)/scan_chains.json

.PHONY: stitch

stitch: place
	@$(STAGE) stitch --inputs scripts/scan_stitch.py $(BUILD_DIR)/6_place.odb \
	  --outputs $(BUILD_DIR)/7_scan.odb $(BUILD_DIR)/7_scan.v $(SCAN_CHAINS) $(BUILD_DIR)/reports/scan_chains.txt \
	  -- $(OPENROAD_PYTHON) scripts/scan_stitch.py $(BUILD_DIR)/6_place.odb $(BUILD_DIR)/7_scan.odb \
	  --report $(BUILD_DIR)/reports/scan_chains.txt --chains $(SCAN_CHAINS) --netlist $(BUILD_DIR)/7_scan.v
	@head -5 $(BUILD_DIR)/reports/scan_chains.txt
