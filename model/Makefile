BUILD := ../build/model
MODELS := split_protocol lookup_pipeline
RUMUR := rumur --threads 4 --deadlock-detection stuck
CC := gcc -std=c11 -O2 -mcx16

.PHONY: model selftest clean $(MODELS)

model: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "$@: checking"
	@/usr/bin/time -f "$@: %e s" $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	@grep -q "No error found" $(BUILD)/$@.log
	@grep -E "states, .* rules fired" $(BUILD)/$@.log | sed "s/^[[:space:]]*/$@: /"

$(BUILD)/%: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --output $(BUILD)/$*.c $<
	$(CC) -o $@ $(BUILD)/$*.c -lpthread

selftest:
	python3 hde_model.py --selftest

clean:
	rm -rf $(BUILD)
