# ============================================================================
# Makefile: Murphi checks of the ordering and replay rules
# ============================================================================

# Run from the top as make -C model. Paths in the recipes are relative to
# the repository root. A model error, a timeout or a missing rumur fails.

ROOT    := ..
BUILD   := build/model
MODELS  := atu_messages atu_pipeline
THREADS := 4
LIMIT   := 600

.PHONY: model clean

model: $(MODELS:%=$(ROOT)/$(BUILD)/%.pass)

$(ROOT)/$(BUILD)/%.pass: %.m
	@command -v rumur >/dev/null || { echo "rumur is missing: apt-get install -y rumur" >&2; exit 1; }
	@mkdir -p $(ROOT)/$(BUILD)
	@rm -f $@
	cd $(ROOT) && rumur --quiet --threads $(THREADS) --output $(BUILD)/$*.c model/$*.m
	cd $(ROOT) && cc -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@cd $(ROOT) && status=0 && timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	 grep -v "states explored in" $(BUILD)/$*.log | tail -n 40; \
	 if [ $$status -eq 124 ]; then echo "$*: timed out after $(LIMIT) s" >&2; exit 1; fi; \
	 if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then echo "$*: FAILED" >&2; exit 1; fi
	@touch $@
	@echo "$*: passed"

clean:
	rm -rf $(ROOT)/$(BUILD)
