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
	$(PYTHON) tests/faults/damage_min_ports.py $(FAULTS)/min_ports
	if $(PYTHON) scripts/lane_min_budget.py --tables $(FAULTS)/min_ports --out $(FAULTS)/min_budget \
	    > $(FAULTS)/min_budget.log 2>&1; then \
	    echo "lane_min_budget.py passed a minimum delay above its budget"; exit 1; fi
	grep -q "FAIL: scoreboard minimum delay" $(FAULTS)/min_budget.log
	@echo "checks-fail: every damaged input was caught"

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
.PHONY: place final handoff handoff-reports signoff

place: lane-place top-place

final: lane-final lane-views top-final top-views

# Hand-off views of both levels
# A view older than its level's final database is refused, and a report
# older than a final database that it reads is left out and named in the
# MANIFEST, so that nothing of an earlier build is handed over.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

# DATABASE:SOURCE:TARGET for every view of a level (name, results, views)
handoff_views = \
    $(2)/6_final.odb:$(2)/6_final.gds:$(1)/$(1).gds \
    $(2)/6_final.odb:$(2)/6_final.v:$(1)/$(1).v \
    $(2)/6_final.odb:$(3)/$(1).lef:$(1)/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(2)/6_final.odb:$(3)/$(1)_$(corner).lib:$(1)/$(1)_$(corner).lib \
        $(2)/6_final.odb:$(3)/$(1)_$(corner).spef:$(1)/$(1)_$(corner).spef)

HANDOFF_VIEWS := $(call handoff_views,vpu_lane,$(LANE_RESULTS),$(LANE_VIEWS)) \
                 $(call handoff_views,agogo_vpu,$(TOP_RESULTS),$(TOP_VIEWS))

# SOURCE:TARGET:DATABASES of the reports that doc/budgets.rst names
HANDOFF_LANE_ODB := $(LANE_RESULTS)/6_final.odb
HANDOFF_TOP_ODB  := $(TOP_RESULTS)/6_final.odb
HANDOFF_BOTH_ODB := $(HANDOFF_LANE_ODB):$(HANDOFF_TOP_ODB)

HANDOFF_REPORTS := \
    $(OWN_LANE_SIGNOFF)/report.json:reports/vpu_lane_signoff.json:$(HANDOFF_LANE_ODB) \
    $(OWN_TOP_SIGNOFF)/report.json:reports/agogo_vpu_signoff.json:$(HANDOFF_BOTH_ODB) \
    $(OWN_FLAT)/flat_timing.rpt:reports/flat_timing.rpt:$(HANDOFF_BOTH_ODB) \
    $(OWN_FLAT)/clock_report.rpt:reports/clock_report.rpt:$(HANDOFF_BOTH_ODB) \
    $(OWN_FLAT)/path_excerpts.rpt:reports/path_excerpts.rpt:$(HANDOFF_BOTH_ODB) \
    $(OWN_BUDGETS)/budget_slack.rpt:reports/budget_slack.rpt:$(HANDOFF_BOTH_ODB) \
    $(OWN_BUILD)/ir_split.rpt:reports/ir_split.rpt:$(HANDOFF_BOTH_ODB) \
    $(OWN_BUILD)/cells.rpt:reports/cells.rpt:$(HANDOFF_BOTH_ODB) \
    $(OWN_BUILD)/partitions.rpt:reports/partitions.rpt:$(HANDOFF_BOTH_ODB) \
    $(OWN_MIN_BUDGET)/lane_min_budget.rpt:reports/lane_min_budget.rpt:$(HANDOFF_BOTH_ODB) \
    $(OWN_HOLD)/hold_drift.rpt:reports/hold_drift.rpt:$(HANDOFF_BOTH_ODB)

handoff: final
	@if [ "$(LANE_STAGE)" != 6_final ]; then \
	    echo "handoff: FAIL: the lane views come from $(LANE_STAGE), not 6_final"; exit 1; fi
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/vpu_lane $(HANDOFF)/agogo_vpu $(HANDOFF)/reports

# views
	status=0; \
	for entry in $(HANDOFF_VIEWS); do \
	    IFS=: read -r database source target <<< "$$entry"; \
	    if [ ! -f "$$database" ]; then \
	        echo "handoff: FAIL: missing database $$database"; status=1; \
	    elif [ ! -f "$$source" ]; then \
	        echo "handoff: FAIL: missing view $$source"; status=1; \
	    elif [ "$$source" -ot "$$database" ]; then \
	        echo "handoff: FAIL: $$source is older than $$database"; status=1; \
	    else \
	        cp "$$source" "$(HANDOFF)/$$target"; \
	    fi; \
	done; \
	exit $$status

# constraints of each mode
	$(PYTHON) scripts/mode_sdc.py constraints/vpu_lane.sdc $(HANDOFF)/vpu_lane
	$(PYTHON) scripts/mode_sdc.py constraints/agogo_vpu.sdc $(HANDOFF)/agogo_vpu

# The manifest begins with the commit of the checkout that built the views.
	{ \
	    echo "Agogo-VPU hand-off views, commit $$(git rev-parse HEAD)"; \
	    if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
	        echo "The working tree differs from the commit in tracked files."; fi; \
	} > $(HANDOFF)/MANIFEST
	$(MAKE) --no-print-directory handoff-reports

# Budgets, reports and the manifest. make signoff runs this again after the
# own checks, so that their reports of the same databases are handed over.
# Paths in the copies are written relative to the repository and to the
# build folder (build/), so that they read the same from any checkout.
handoff-reports:
	@if [ ! -d $(HANDOFF)/vpu_lane ] || [ ! -d $(HANDOFF)/agogo_vpu ]; then \
	    echo "handoff-reports: FAIL: no views in $(HANDOFF); run make handoff"; exit 1; fi
	@if ! head -n 1 $(HANDOFF)/MANIFEST 2>/dev/null | grep -q '^Agogo-VPU hand-off views, commit '; then \
	    echo "handoff-reports: FAIL: $(HANDOFF)/MANIFEST does not name the views' commit"; exit 1; fi
	mkdir -p $(HANDOFF)/reports
	@if [ ! -f doc/budgets.rst ]; then echo "handoff: FAIL: missing doc/budgets.rst"; exit 1; fi
	cp doc/budgets.rst $(HANDOFF)/budgets.rst
	for entry in $(HANDOFF_REPORTS); do \
	    IFS=: read -r source target databases <<< "$$entry"; \
	    current=1; \
	    for database in $${databases//:/ }; do \
	        if [ ! "$$source" -nt "$$database" ]; then current=0; fi; \
	    done; \
	    if [ -f "$$source" ] && [ $$current = 1 ]; then \
	        $(PYTHON) scripts/report_paths.py --build $(BUILD) "$$source" "$(HANDOFF)/$$target" || exit 1; \
	    else \
	        echo "handoff: $$source is absent or older than its databases, not copied"; \
	    fi; \
	done

# manifest
# The views' lines of the manifest are kept; the reports' commit follows.
	views=$$(grep -E '^(Agogo-VPU hand-off views, commit |The working tree differs)' $(HANDOFF)/MANIFEST | head -n 2); \
	commit=$$(git rev-parse HEAD); \
	changed=$$(git status --porcelain --untracked-files=no); \
	{ \
	    echo "$$views"; \
	    echo "Budgets and reports copied by the checkout at commit $$commit"; \
	    if [ -n "$$changed" ]; then echo "Its working tree differs from the commit in tracked files."; fi; \
	    echo; \
	    printf '%-36s %12s  %s\n' File Bytes SHA-256; \
	    ( cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | while read -r file; do \
	        printf '%-36s %12s  %s\n' "$${file#./}" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)"; \
	    done ); \
	    for entry in $(HANDOFF_REPORTS); do \
	        IFS=: read -r source target databases <<< "$$entry"; \
	        if [ ! -f "$(HANDOFF)/$$target" ]; then echo "Not handed over: $$target"; fi; \
	    done; \
	} > $(HANDOFF)/MANIFEST
	@echo "handoff: views in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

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
	$(MAKE) --no-print-directory own-budgets OWN_BUDGETS_DOC= || status=1; \
	$(MAKE) --no-print-directory own-lane-min-budget own-hold-drift || status=1; \
	$(MAKE) --no-print-directory handoff-reports || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, exit status $$status" | tee $(BUILD)/signoff_wall.txt; \
	exit $$status
