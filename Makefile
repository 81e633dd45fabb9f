# ============================================================================
# Makefile: Ceibo-ATU build, checks and sign-off
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4

include flow/flow.mk

.PHONY: all ci bench bench-lane mutants model early-lane early-top \
        check-floorplan signoff clean

all: place-lane place-top

# ============================================================================
# Protocol models (outside CI)
# ============================================================================

model:
	$(MAKE) -C model model

# ============================================================================
# Bench and RTL checks
# ============================================================================

bench:
	signoff run signoff/atu.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench_atu

bench-lane:
	signoff run signoff/atu_lane.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench_atu_lane

mutants:
	signoff run signoff/atu.toml --only mutants -j $(THREADS) --out build/signoff/mutants_atu

# ============================================================================
# Early constraint checks
# ============================================================================

early-lane: place-lane
	signoff run signoff/atu_lane.toml --early build/flow/atu_lane/results/asap7/atu_lane/base/3_place.odb \
	    -j $(THREADS) --out build/signoff/early_atu_lane

early-top: synth-top
	signoff run signoff/atu.toml --early build/flow/atu/results/asap7/atu/base/1_synth.v \
	    -j $(THREADS) --out build/signoff/early_atu

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check-floorplan: place-lane place-top
	BLOCK=atu_lane openroad -exit -no_init scripts/check_floorplan.tcl
	BLOCK=atu openroad -exit -no_init scripts/check_floorplan.tcl

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/signoff build/model
