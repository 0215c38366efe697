# ============================================================================
# Makefile : build, test and sign-off targets of Agogo-VPU
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
BUILD       ?= build
CORES       ?= 4
SIGNOFF     ?= signoff
SIGNOFF_ARGS ?=
FAULTS      := $(BUILD)/ci/faults

include flow/Makefile.flow
-include murphi/model.mk
-include scripts/sim_checks.mk
-include scripts/own_checks.mk

.PHONY: test lock unit vectors-check bench mutants ci-views early checks-fail place

# ----------------------------------------------------------------------------
# CI entry point
# ----------------------------------------------------------------------------
test: lock unit vectors-check bench mutants flow-ci early checks-fail
	@echo "make test: every step passed"

lock:
	$(SIGNOFF) run signoff/vpu_lane.toml --only lock --out $(BUILD)/ci/lock_vpu_lane
	$(SIGNOFF) run signoff/agogo_vpu.toml --only lock --out $(BUILD)/ci/lock_agogo_vpu

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
unit:
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	FMA_BUILD=$(abspath $(BUILD))/fma tests/fma/run.sh

# The committed vectors must be what the generator makes now.
vectors-check:
	rm -rf $(BUILD)/vectors && mkdir -p $(BUILD)/vectors
	cp -r tests/cases $(BUILD)/vectors/committed
	$(PYTHON) tests/gen_cases.py > $(BUILD)/vectors/gen.log
	diff -r $(BUILD)/vectors/committed tests/cases

# ----------------------------------------------------------------------------
# Testbench and mutants
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/agogo_vpu.toml --only design,bench,coverage -j $(CORES) --out $(BUILD)/ci/bench_agogo_vpu
	$(SIGNOFF) run signoff/vpu_lane.toml --only design,bench,coverage -j $(CORES) --out $(BUILD)/ci/bench_vpu_lane

mutants:
	$(SIGNOFF) run signoff/agogo_vpu.toml --only mutants -j 8 --out $(BUILD)/ci/mutants_agogo_vpu
	$(SIGNOFF) run signoff/vpu_lane.toml --only mutants -j 8 --out $(BUILD)/ci/mutants_vpu_lane

# ----------------------------------------------------------------------------
# Early constraint checks
# ----------------------------------------------------------------------------
# The top is synthesized against views of the lane's global placement, so
# that CI needs no clock tree of the lane.
ci-views: flow-ci
	$(MAKE) --no-print-directory lane-views LANE_STAGE=3_3_place_gp

early: ci-views
	$(SIGNOFF) run signoff/vpu_lane.toml --early $(LANE_GP_ODB) -j $(CORES) --out $(BUILD)/ci/early_vpu_lane
	$(MAKE) --no-print-directory top-synth
	$(SIGNOFF) run signoff/agogo_vpu.toml --early $(TOP_SYNTH_NETLIST) -j $(CORES) --out $(BUILD)/ci/early_agogo_vpu

# ----------------------------------------------------------------------------
# Own checks on bad inputs
# ----------------------------------------------------------------------------
# Each own check of the flow must fail here; a pass is an error.
checks-fail: flow-ci
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	$(PYTHON) tests/faults/damage_lane_odb.py $(LANE_GP_ODB) $(abspath $(FAULTS))/lane_damaged.odb
	if $(PYTHON) scripts/check_floorplan.py vpu_lane $(abspath $(FAULTS))/lane_damaged.odb > $(FAULTS)/floorplan.log 2>&1; then \
	    echo "check_floorplan.py passed a turned SRAM"; exit 1; fi
	grep -q "FAIL" $(FAULTS)/floorplan.log
	cp constraints/vpu_lane.sdc $(FAULTS)/vpu_lane_damaged.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(FAULTS)/vpu_lane_damaged.sdc
	if CHECK_ODB=$(LANE_GP_ODB) CHECK_REPORT=$(abspath $(FAULTS))/checks.rpt \
	    $(LANE_ORFS) FLOW_SDC_FILE=$(abspath $(FAULTS))/vpu_lane_damaged.sdc \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/checks.tcl > $(FAULTS)/checks.log 2>&1; then \
	    echo "checks.tcl passed a constraint that matches nothing"; exit 1; fi
	grep -q "FAIL: constraints" $(FAULTS)/checks.rpt
	@echo "checks-fail: every damaged input was caught"

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
.PHONY: place final handoff signoff

place: lane-place top-place

final: lane-final lane-views top-final top-views

# Hand-off views of both levels
HANDOFF := $(BUILD)/handoff

handoff: final
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/vpu_lane $(HANDOFF)/agogo_vpu
	cp $(LANE_VIEWS)/vpu_lane.lef $(LANE_VIEWS)/vpu_lane.gds $(LANE_VIEWS)/vpu_lane_*.lib \
	    $(LANE_VIEWS)/vpu_lane_*.spef $(HANDOFF)/vpu_lane/
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/vpu_lane/vpu_lane.v
	cp constraints/vpu_lane.sdc $(HANDOFF)/vpu_lane/
	cp $(TOP_VIEWS)/agogo_vpu.lef $(TOP_VIEWS)/agogo_vpu_*.lib $(TOP_VIEWS)/agogo_vpu_*.spef \
	    $(HANDOFF)/agogo_vpu/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/agogo_vpu/agogo_vpu.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/agogo_vpu/agogo_vpu.v
	cp constraints/agogo_vpu.sdc $(HANDOFF)/agogo_vpu/
	@echo "handoff: views in $(HANDOFF)"

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Every step runs even when one fails, so that one run shows every miss.
# The lane's sign-off runs beside the top's flow, which needs only the
# lane's views. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change
# that moves the figures. The wall time goes to $(BUILD)/signoff_wall.txt.
signoff:
	start=$$(date +%s); status=0; mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory lane-final lane-views || status=1; \
	$(SIGNOFF) run signoff/vpu_lane.toml -j $(CORES) $(SIGNOFF_ARGS) > $(BUILD)/signoff_vpu_lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory handoff || status=1; \
	wait $$lane || status=1; tail -n 40 $(BUILD)/signoff_vpu_lane.log; \
	$(SIGNOFF) run signoff/agogo_vpu.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k scan-shift four-state own-checks || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, exit status $$status" | tee $(BUILD)/signoff_wall.txt; \
	exit $$status
