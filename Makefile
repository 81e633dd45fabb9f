# ============================================================================
# Makefile: Ceibo-ATU build, checks and sign-off
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4

include flow/flow.mk

.PHONY: all ci bench bench-lane mutants model early-lane early-top \
        check-floorplan signoff clean reports report-flat-timing report-clocks \
        report-gray report-slvt faults fault-flat-timing fault-clocks fault-gray fault-slvt

all: views-lane views-top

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
# Project reports
# ============================================================================

# Final netlists and parasitics of both levels. The levels may come from
# different build folders, and a SPEF path may hold @corner@ where each
# corner has a file of its own.
LANE_FLOW     ?= $(BUILD_FLOW)
TOP_FLOW      ?= $(BUILD_FLOW)
LANE_RESULTS   = $(LANE_FLOW)/atu_lane/results/asap7/atu_lane/base
TOP_RESULTS    = $(TOP_FLOW)/atu/results/asap7/atu/base
LANE_NETLIST  ?= $(LANE_RESULTS)/6_final.v
TOP_NETLIST   ?= $(TOP_RESULTS)/6_final.v
LANE_SPEF     ?= $(LANE_RESULTS)/6_final.spef
TOP_SPEF      ?= $(TOP_RESULTS)/6_final.spef
CHECKS        ?= $(FLOW_ROOT)/build/checks
CHECK_CORNERS ?= slow fast
CHECK_THREADS ?= 2

# $(call session,SCRIPT,MODE,CORNER,REPORT FOLDER[,VARIABLES])
session = env MODE=$(2) CORNER=$(3) THREADS=$(CHECK_THREADS) REPORT_DIR=$(4) \
              LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
              LANE_SPEF=$(LANE_SPEF) TOP_SPEF=$(TOP_SPEF) $(5) \
              sta -no_init -exit $(FLOW_ROOT)/scripts/$(1).tcl

# $(call sessions,SCRIPT,MODES): one session for each mode and corner, in
# turn, and a failure if any of them fails
define sessions
	@status=0; mkdir -p $(CHECKS)/$(1); \
	for mode in $(2); do for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS)/$(1)/$${mode}_$${corner}.log; \
	    echo "$(1): $$mode $$corner ($$log)"; \
	    $(call session,$(1),$$mode,$$corner,$(CHECKS)/$(1)/$${mode}_$${corner}) > $$log 2>&1 || status=1; \
	    if grep -q '^constraints read' $$log; then \
	        sed -n '/^constraints read/,$$p' $$log | grep -v '^Current instance'; \
	    else \
	        grep -E '^(FAIL|Error|CHECK)' $$log || tail -5 $$log; \
	    fi; \
	done; done; \
	exit $$status
endef

# $(call expect_failure,NAME,COMMAND,MESSAGE): the check must fail, and
# with the message, so that a crash does not count as a rejection.
define expect_failure
	@mkdir -p $(CHECKS)/faults; log=$(CHECKS)/faults/$(1).log; \
	if $(2) > $$log 2>&1; then \
	    echo "$(1): the check passed a bad input ($$log)"; exit 1; \
	elif ! grep -E '$(strip $(3))' $$log; then \
	    echo "$(1): the check failed without '$(strip $(3))' ($$log)"; tail -5 $$log; exit 1; \
	else \
	    echo "$(1): the check rejected the bad input, as it must"; \
	fi
endef

reports: report-slvt report-flat-timing report-clocks report-gray

report-flat-timing:
	$(call sessions,report_flat_timing,func shift)

report-clocks:
	$(call sessions,report_clocks,func)

report-gray:
	$(call sessions,report_gray,func)

report-slvt:
	@mkdir -p $(CHECKS)/report_slvt
	set -o pipefail; python3 scripts/report_slvt.py atu_lane=$(LANE_NETLIST) atu=$(TOP_NETLIST) \
	    | tee $(CHECKS)/report_slvt/slvt.txt

# Deliberately bad inputs, one for each report. The first synchronizer
# stage of write pointer bit 0 and a lane clock leaf serve as victims.
FAULT_SPEF    := $(CHECKS)/faults/atu_lane
WRITE_POINTER := elastic_buffer.write_pointer_sync/stage1[0]$$_DFF_P_:D
LANE_LEAF     := elastic_buffer.write_gray[0]$$_SDFFE_PN0P_:CLK

faults: fault-slvt fault-flat-timing fault-clocks fault-gray

fault-flat-timing:
	@mkdir -p $(CHECKS)/faults
	python3 tests/faults/edit_spef.py $(subst @corner@,slow,$(LANE_SPEF)) $(FAULT_SPEF)_dropped.spef \
	    --pin '$(WRITE_POINTER)' --drop
	$(call expect_failure,fault-flat-timing,\
	    $(call session,report_flat_timing,func,slow,$(CHECKS)/faults/flat_timing,LANE_SPEF=$(FAULT_SPEF)_dropped.spef),\
	    ^FAIL annotation: [0-9]+ loaded nets without parasitics)

fault-clocks:
	@mkdir -p $(CHECKS)/faults
	python3 tests/faults/edit_spef.py $(subst @corner@,slow,$(LANE_SPEF)) $(FAULT_SPEF)_slow_leaf.spef \
	    --pin '$(LANE_LEAF)' --scale 1000
	$(call expect_failure,fault-clocks,\
	    $(call session,report_clocks,func,slow,$(CHECKS)/faults/clocks,LANE_SPEF=$(FAULT_SPEF)_slow_leaf.spef),\
	    ^FAIL lane_rclk_[0-7]: skew)

fault-gray:
	@mkdir -p $(CHECKS)/faults
	python3 tests/faults/edit_spef.py $(subst @corner@,slow,$(LANE_SPEF)) $(FAULT_SPEF)_slow_pointer.spef \
	    --pin '$(WRITE_POINTER)' --scale 1000
	$(call expect_failure,fault-gray,\
	    $(call session,report_gray,func,slow,$(CHECKS)/faults/gray,LANE_SPEF=$(FAULT_SPEF)_slow_pointer.spef),\
	    ^FAIL u_lane_[0-7]/elastic_buffer.write_pointer_sync(\[0\]: .* limit 500|: spread))

fault-slvt:
	@mkdir -p $(CHECKS)/faults
	python3 tests/faults/swap_slvt.py $(LANE_NETLIST) $(CHECKS)/faults/atu_lane_slvt.v
	$(call expect_failure,fault-slvt,\
	    python3 scripts/report_slvt.py atu_lane=$(CHECKS)/faults/atu_lane_slvt.v atu=$(TOP_NETLIST),\
	    ^FAIL atu_lane: SLVT [0-9.]+% of)

# ============================================================================
# Simulation reports
# ============================================================================

# Four-state reset check of the top's netlist, and scan shift through every
# chain of a netlist. Both run in Icarus on the kit's cell models.
SIM_BUILD        ?= $(FLOW_ROOT)/build/verif
SIM_CELLS        := $(SIM_BUILD)/cells/asap7_cells.v
SIM_STDCELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_LANE_ODB     ?= $(BUILD_FLOW)/atu_lane/results/asap7/atu_lane/base/4_cts.odb
SIM_TOP_ODB      ?= $(BUILD_FLOW)/atu/results/asap7/atu/base/3_place.odb
SIM_LANE_NETLIST := $(SIM_BUILD)/netlists/atu_lane.v
SIM_TOP_NETLIST  := $(SIM_BUILD)/netlists/atu.v
XPROP_TOP        ?= $(BUILD_FLOW)/atu/results/asap7/atu/base/1_synth.v
XPROP_PARTITION  ?= $(SIM_LANE_NETLIST)
SCAN_TOP         ?= atu_lane
SCAN_NETLIST     ?= $(SIM_LANE_NETLIST)

.PHONY: report-xprop report-xprop-fault report-scan report-scan-fault sim-force

# The kit models only its RVT cells, so the LVT and SLVT cells are copies
# under their own names, without the primitives they share.
$(SIM_CELLS):
	mkdir -p $(dir $@)
	cat $(SIM_STDCELLS)/asap7sc7p5t_*_RVT_*.v > $@.tmp
	for vt in L SL; do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	        $(SIM_STDCELLS)/asap7sc7p5t_*_RVT_*.v | sed "s/_75t_R\b/_75t_$$vt/g" >> $@.tmp; \
	done
	mv $@.tmp $@

# Netlists of the placed databases, written afresh on every use
sim-force:

$(SIM_LANE_NETLIST): sim-force
	mkdir -p $(dir $@)
	ODB=$(SIM_LANE_ODB) NETLIST=$@ openroad -exit -no_init scripts/scan_sim_write_netlist.tcl > $@.log 2>&1

$(SIM_TOP_NETLIST): sim-force
	mkdir -p $(dir $@)
	ODB=$(SIM_TOP_ODB) NETLIST=$@ openroad -exit -no_init scripts/scan_sim_write_netlist.tcl > $@.log 2>&1

report-xprop: $(SIM_CELLS) $(XPROP_PARTITION)
	scripts/xprop_run.sh $(SIM_BUILD)/xprop $(SIM_CELLS) $(XPROP_TOP) $(XPROP_PARTITION)

# The count of returned host slots loses the reset of its bit 0
report-xprop-fault: $(SIM_CELLS) $(XPROP_PARTITION)
	mkdir -p $(SIM_BUILD)/xprop_fault
	python3 scripts/xprop_fault.py $(XPROP_TOP) $(SIM_BUILD)/xprop_fault/atu.v
	@if scripts/xprop_run.sh $(SIM_BUILD)/xprop_fault $(SIM_CELLS) $(SIM_BUILD)/xprop_fault/atu.v \
	        $(XPROP_PARTITION); then \
	    echo "report-xprop-fault: the check passed a bad input"; exit 1; \
	fi
	grep -q '^XPROP FAIL' $(SIM_BUILD)/xprop_fault/xprop.log
	@echo "report-xprop-fault: the check rejected the bad input, as it must"

# For the top: SCAN_TOP=atu SCAN_NETLIST="top netlist, partition netlist"
report-scan: $(SIM_CELLS) $(SCAN_NETLIST)
	scripts/scan_sim_run.sh $(SIM_BUILD)/scan_$(SCAN_TOP) $(SIM_CELLS) $(SCAN_TOP) $(SCAN_NETLIST)

# A link halfway down the first netlist's list of scan flops is cut
report-scan-fault: $(SIM_CELLS) $(SCAN_NETLIST)
	mkdir -p $(SIM_BUILD)/scan_fault
	python3 scripts/scan_sim_fault.py $(SIM_BUILD)/scan_fault/cut.v $(firstword $(SCAN_NETLIST))
	@if scripts/scan_sim_run.sh $(SIM_BUILD)/scan_fault $(SIM_CELLS) $(SCAN_TOP) $(SIM_BUILD)/scan_fault/cut.v \
	        $(wordlist 2,9,$(SCAN_NETLIST)); then \
	    echo "report-scan-fault: the check passed a bad input"; exit 1; \
	fi
	grep -q '^SCAN SIM FAIL' $(SIM_BUILD)/scan_fault/scan_sim.log
	@echo "report-scan-fault: the check rejected the bad input, as it must"

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS, the full sign-off run of each, the project's own
# reports on the final netlists, and the top's hand-off views. The five
# parts are targets of their own, so that under make -j the partition's
# sign-off runs beside the top's stages and the rest beside each other. The
# top's sign-off waits for the partition's: its levels check reads the
# partition's run, which a run in progress has emptied. Each part runs to
# its end whatever the others do, and leaves a mark in build/signoff/failed/
# if it failed; the target fails if any part did.
FINAL_LANE := $(BUILD_FLOW)/atu_lane/results/asap7/atu_lane/base
FINAL_TOP  := $(BUILD_FLOW)/atu/results/asap7/atu/base
LANE_THREADS ?= $(THREADS)
TOP_THREADS  ?= $(THREADS)
FAILED       := build/signoff/failed

# make runs a recipe line that names $(MAKE) itself even under make -n,
# which would start the sign-off runs below for real; through SUBMAKE the
# line is only printed.
SUBMAKE = $(MAKE)

.PHONY: signoff-lane signoff-top signoff-reports signoff-sims signoff-views

signoff: signoff-lane signoff-top signoff-reports signoff-sims signoff-views
	@if ls $(FAILED)/* > /dev/null 2>&1; then \
	    echo "make signoff: failed: $$(cd $(FAILED) && echo *)"; exit 1; \
	fi
	@echo "make signoff: every part passed"

signoff-lane: views-lane
	@mkdir -p $(FAILED); rm -f $(FAILED)/lane
	signoff run signoff/atu_lane.toml -D build=$(BUILD_FLOW) -j $(LANE_THREADS) --record \
	    --out build/signoff/atu_lane || touch $(FAILED)/lane

signoff-top: signoff-lane final-top
	@mkdir -p $(FAILED); rm -f $(FAILED)/top
	signoff run signoff/atu.toml -D build=$(BUILD_FLOW) -j $(TOP_THREADS) --record \
	    --out build/signoff/atu || touch $(FAILED)/top

signoff-reports: views-lane final-top
	@mkdir -p $(FAILED); rm -f $(FAILED)/reports
	$(SUBMAKE) -k reports faults || touch $(FAILED)/reports

signoff-views: views-lane final-top
	@mkdir -p $(FAILED); rm -f $(FAILED)/views
	$(SUBMAKE) views-top || touch $(FAILED)/views

signoff-sims: views-lane final-top
	@mkdir -p $(FAILED); rm -f $(FAILED)/sims
	$(SUBMAKE) -k report-xprop report-xprop-fault report-scan report-scan-fault SCAN_TOP=atu \
	    SIM_LANE_ODB=$(FINAL_LANE)/6_final.odb SIM_TOP_ODB=$(FINAL_TOP)/6_final.odb \
	    'SCAN_NETLIST=$(SIM_BUILD)/netlists/atu.v $(SIM_BUILD)/netlists/atu_lane.v' || touch $(FAILED)/sims

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/signoff build/model
