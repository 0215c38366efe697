# ============================================================================
# own_checks.mk : the project's own checks beside sign-off
# ============================================================================

OWN_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OWN_FAULT_SCRIPTS := $(abspath $(OWN_SCRIPTS)/../tests/faults)

PYTHON           ?= python3
OWN_BUILD        ?= build/own
OWN_JOBS         ?= 4

# the run that the reports name
OWN_RUN          ?= make at commit $(shell git rev-parse --short HEAD 2>/dev/null)

# sign-off folders of both levels
OWN_LANE_SIGNOFF ?= build/signoff/vpu_lane
OWN_TOP_SIGNOFF  ?= build/signoff/agogo_vpu

# the lane's Liberty views, which the top's sign-off reads
OWN_LANE_VIEWS   ?= build/vpu_lane/views

# routed databases
OWN_LANE_RESULTS ?= build/vpu_lane/results/asap7/vpu_lane/base
OWN_TOP_RESULTS  ?= build/agogo_vpu/results/asap7/agogo_vpu/base
OWN_LANE_ODB     ?= $(OWN_LANE_RESULTS)/6_final.odb
OWN_TOP_ODB      ?= $(OWN_TOP_RESULTS)/6_final.odb

# databases after the clock tree, for development and the damaged inputs
OWN_LANE_CTS_ODB ?= $(OWN_LANE_RESULTS)/4_cts.odb
OWN_TOP_CTS_ODB  ?= $(OWN_TOP_RESULTS)/4_cts.odb

# databases after global route
OWN_LANE_GRT_ODB ?= $(OWN_LANE_RESULTS)/5_1_grt.odb
OWN_TOP_GRT_ODB  ?= $(OWN_TOP_RESULTS)/5_1_grt.odb

# constraints that the databases were built with
OWN_LANE_SDC     ?= $(OWN_SCRIPTS)/../constraints/vpu_lane.sdc
OWN_TOP_SDC      ?= $(OWN_SCRIPTS)/../constraints/agogo_vpu.sdc

OWN_FLAT     := $(OWN_BUILD)/flat
OWN_BUDGETS  := $(OWN_BUILD)/budgets
OWN_ESTIMATE := $(OWN_BUILD)/estimate
OWN_FAULTS   := $(OWN_BUILD)/faults
OWN_HOLD     := $(OWN_BUILD)/hold_drift

.PHONY: own-checks own-flat-sessions own-flat-timing own-clock-report own-path-excerpts own-cells own-floorplan own-ir
.PHONY: own-budgets own-commit-reports own-hold-drift
.PHONY: own-estimate-inputs own-flat-sessions-estimate own-flat-timing-estimate own-clock-report-estimate
.PHONY: own-checks-fail

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
own-checks: own-flat-timing own-clock-report own-path-excerpts own-cells own-floorplan own-ir
	@echo "own-checks: every check passed"

# One sta session for each mode and corner serves both the slack and the
# clock report.
own-flat-sessions:
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py run --lane $(OWN_LANE_SIGNOFF) --top $(OWN_TOP_SIGNOFF) \
	    --out $(OWN_FLAT) --jobs $(OWN_JOBS)

own-flat-timing: own-flat-sessions
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py check --out $(OWN_FLAT)

own-clock-report: own-flat-sessions
	$(PYTHON) $(OWN_SCRIPTS)/clock_report.py --out $(OWN_FLAT)

# The worst paths of the flat sessions, as a short hand-off report.

own-path-excerpts: own-flat-sessions
	$(PYTHON) $(OWN_SCRIPTS)/path_excerpts.py --flat $(OWN_FLAT) --out $(OWN_FLAT)/path_excerpts.rpt \
	    --run "$(OWN_RUN)"

own-cells:
	$(PYTHON) $(OWN_SCRIPTS)/cell_mix.py --lane $(OWN_LANE_ODB) --top $(OWN_TOP_ODB) --report $(OWN_BUILD)/cells.rpt

own-floorplan:
	$(PYTHON) $(OWN_SCRIPTS)/partition_report.py --lane $(OWN_LANE_ODB) --top $(OWN_TOP_ODB) \
	    --report $(OWN_BUILD)/partitions.rpt

own-ir:
	$(PYTHON) $(OWN_SCRIPTS)/ir_split.py --lane $(OWN_LANE_SIGNOFF) --top $(OWN_TOP_SIGNOFF) \
	    --report $(OWN_BUILD)/ir_split.rpt

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Slack of each lane port group on both sides of the boundary, written into
# the budgets document. OWN_BUDGETS_DOC= leaves the document as it is.
OWN_BUDGETS_DOC ?= $(OWN_SCRIPTS)/../doc/budgets.rst

own-budgets:
	$(PYTHON) $(OWN_SCRIPTS)/budget_slack.py --lane $(OWN_LANE_SIGNOFF) --top $(OWN_TOP_SIGNOFF) \
	    --views $(OWN_LANE_VIEWS) --out $(OWN_BUDGETS) --jobs $(OWN_JOBS) $(if $(OWN_BUDGETS_DOC),--doc $(OWN_BUDGETS_DOC) --run "$(OWN_RUN)")

# ----------------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------------
# Hold slack of every endpoint after the clock tree, after global route and
# routed with sign-off's SPEF, at both corners, and the margin that covers
# its drop. The sessions run one at a time on OWN_JOBS threads.
own-hold-drift:
	$(PYTHON) $(OWN_SCRIPTS)/hold_drift.py --out $(OWN_HOLD) --threads $(OWN_JOBS) \
	    --lane-cts $(OWN_LANE_CTS_ODB) --lane-grt $(OWN_LANE_GRT_ODB) --lane-routed $(OWN_LANE_ODB) \
	    --lane-parasitics $(OWN_LANE_SIGNOFF)/parasitics --lane-sdc $(OWN_LANE_SDC) \
	    --top-cts $(OWN_TOP_CTS_ODB) --top-grt $(OWN_TOP_GRT_ODB) --top-routed $(OWN_TOP_ODB) \
	    --top-parasitics $(OWN_TOP_SIGNOFF)/parasitics --top-sdc $(OWN_TOP_SDC) --views $(OWN_LANE_VIEWS)

# ----------------------------------------------------------------------------
# Lane port minimum delays
# ----------------------------------------------------------------------------
# The earliest arrival at each lane port in flat timing of a sign-off run,
# and the minimum delays that the lane's constraints may take from it
# (budgets, section 1.6). OWN_MIN_MARGIN is the margin in ps.
OWN_MIN_MARGIN ?= 10
OWN_MIN_BUDGET := $(OWN_BUILD)/min_budget

.PHONY: own-lane-min-budget
own-lane-min-budget:
	$(PYTHON) $(OWN_SCRIPTS)/lane_min_budget.py --lane $(OWN_LANE_SIGNOFF) --top $(OWN_TOP_SIGNOFF) \
	    --out $(OWN_MIN_BUDGET) --margin $(OWN_MIN_MARGIN) --jobs 2 --run "$(OWN_RUN)"

# ----------------------------------------------------------------------------
# Committed reports
# ----------------------------------------------------------------------------
# Copies of the own reports of a signed-off run for doc/reports, under a
# header naming the run (OWN_RUN).
own-commit-reports:
	$(PYTHON) $(OWN_SCRIPTS)/commit_reports.py --own $(OWN_BUILD) --run "$(OWN_RUN)" \
	    --out $(OWN_SCRIPTS)/../doc/reports

# ----------------------------------------------------------------------------
# Development mode
# ----------------------------------------------------------------------------
# Netlists and placement parasitics from the databases after the clock
# tree. Their figures are estimates and never stand for the checks above.
own-estimate-inputs:
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py estimate --odb $(OWN_LANE_CTS_ODB) --out $(OWN_ESTIMATE)/vpu_lane
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py estimate --odb $(OWN_TOP_CTS_ODB) --out $(OWN_ESTIMATE)/agogo_vpu

own-flat-sessions-estimate: own-estimate-inputs
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py run --estimated --lane $(OWN_ESTIMATE)/vpu_lane \
	    --top $(OWN_ESTIMATE)/agogo_vpu --out $(OWN_ESTIMATE)/flat --jobs $(OWN_JOBS)

own-flat-timing-estimate: own-flat-sessions-estimate
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py check --out $(OWN_ESTIMATE)/flat

own-clock-report-estimate: own-flat-sessions-estimate
	$(PYTHON) $(OWN_SCRIPTS)/clock_report.py --out $(OWN_ESTIMATE)/flat

# ----------------------------------------------------------------------------
# Own checks on damaged inputs
# ----------------------------------------------------------------------------
# Each check must fail here, with the message of its damage; a pass is an
# error. The flat session takes some minutes.
own-checks-fail: own-estimate-inputs
	rm -rf $(OWN_FAULTS) && mkdir -p $(OWN_FAULTS)/bare/layout $(OWN_FAULTS)/lane $(OWN_FAULTS)/top

# flat timing without parasitics, and with estimates where extraction is due
	cp $(OWN_ESTIMATE)/vpu_lane/layout/final.v $(OWN_FAULTS)/bare/layout/
	if $(PYTHON) $(OWN_SCRIPTS)/flat_timing.py run --lane $(OWN_FAULTS)/bare --top $(OWN_ESTIMATE)/agogo_vpu \
	    --out $(OWN_FAULTS)/flat_bare > $(OWN_FAULTS)/flat_bare.log 2>&1; then \
	    echo "flat_timing.py ran without parasitics"; exit 1; fi
	grep -q "FAIL: no parasitics" $(OWN_FAULTS)/flat_bare.log
	if $(PYTHON) $(OWN_SCRIPTS)/flat_timing.py run --lane $(OWN_ESTIMATE)/vpu_lane --top $(OWN_ESTIMATE)/agogo_vpu \
	    --out $(OWN_FAULTS)/flat_estimate > $(OWN_FAULTS)/flat_estimate.log 2>&1; then \
	    echo "flat_timing.py took placement estimates as extracted parasitics"; exit 1; fi
	grep -q "is a placement estimate" $(OWN_FAULTS)/flat_estimate.log

# flat timing and clock report on damaged parasitics
	cp -r $(OWN_ESTIMATE)/vpu_lane/layout $(OWN_FAULTS)/lane/
	cp -r $(OWN_ESTIMATE)/agogo_vpu/layout $(OWN_FAULTS)/top/
	mkdir -p $(OWN_FAULTS)/lane/parasitics $(OWN_FAULTS)/top/parasitics
	$(PYTHON) $(OWN_FAULT_SCRIPTS)/damage_spef.py --scale 10 \
	    $(OWN_ESTIMATE)/vpu_lane/parasitics/SS.spef $(OWN_FAULTS)/lane/parasitics/SS.spef
	$(PYTHON) $(OWN_FAULT_SCRIPTS)/damage_spef.py --drop \
	    $(OWN_ESTIMATE)/agogo_vpu/parasitics/SS.spef $(OWN_FAULTS)/top/parasitics/SS.spef
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py run --estimated --modes func --corners SS \
	    --lane $(OWN_FAULTS)/lane --top $(OWN_FAULTS)/top --out $(OWN_FAULTS)/flat
	if $(PYTHON) $(OWN_SCRIPTS)/flat_timing.py check --modes func --corners SS \
	    --out $(OWN_FAULTS)/flat > $(OWN_FAULTS)/flat_timing.log 2>&1; then \
	    echo "flat_timing.py passed a net without parasitics"; exit 1; fi
	grep -q "drivers with loads have no parasitics" $(OWN_FAULTS)/flat_timing.log
	$(PYTHON) $(OWN_FAULT_SCRIPTS)/damage_arrivals.py --add 700 $(OWN_FAULTS)/flat/func_SS/ring_clock_pins.tsv
	if $(PYTHON) $(OWN_SCRIPTS)/clock_report.py --modes func --corners SS \
	    --out $(OWN_FAULTS)/flat > $(OWN_FAULTS)/clock_report.log 2>&1; then \
	    echo "clock_report.py passed lane wires ten times too heavy and a late ring_clk flop"; exit 1; fi
	grep -q "FAIL: func_SS: insertion" $(OWN_FAULTS)/clock_report.log
	grep -q "FAIL: func_SS: ring_clk insertion" $(OWN_FAULTS)/clock_report.log

# budget slack without parasitics, and on a SPEF with a line cut in half
	if $(PYTHON) $(OWN_SCRIPTS)/budget_slack.py --lane $(OWN_FAULTS)/bare --top $(OWN_ESTIMATE)/agogo_vpu \
	    --views $(OWN_LANE_VIEWS) --out $(OWN_FAULTS)/budget_bare > $(OWN_FAULTS)/budget_bare.log 2>&1; then \
	    echo "budget_slack.py ran without parasitics"; exit 1; fi
	grep -q "FAIL: no parasitics" $(OWN_FAULTS)/budget_bare.log
	mkdir -p $(OWN_FAULTS)/budget_lane/parasitics
	cp -r $(OWN_ESTIMATE)/vpu_lane/layout $(OWN_FAULTS)/budget_lane/
	cp $(OWN_ESTIMATE)/vpu_lane/parasitics/FF.spef $(OWN_FAULTS)/budget_lane/parasitics/
	$(PYTHON) $(OWN_FAULT_SCRIPTS)/damage_spef.py --cut \
	    $(OWN_ESTIMATE)/vpu_lane/parasitics/SS.spef $(OWN_FAULTS)/budget_lane/parasitics/SS.spef
	if $(PYTHON) $(OWN_SCRIPTS)/budget_slack.py --estimated --modes func --lane $(OWN_FAULTS)/budget_lane \
	    --top $(OWN_ESTIMATE)/agogo_vpu --views $(OWN_LANE_VIEWS) --out $(OWN_FAULTS)/budget \
	    > $(OWN_FAULTS)/budget.log 2>&1; then \
	    echo "budget_slack.py read a SPEF with a line cut in half"; exit 1; fi
	grep -q "FAIL: sessions failed: lane_func_SS (" $(OWN_FAULTS)/budget.log
	grep -q "syntax error" $(OWN_FAULTS)/budget.log

# lane minimum delays from constraints without them, and without a lane
	grep -v '^set min_delay' $(OWN_SCRIPTS)/../constraints/vpu_lane.sdc > $(OWN_FAULTS)/lane_no_min.sdc
	if $(PYTHON) $(OWN_SCRIPTS)/lane_min_budget.py --lane $(OWN_FAULTS)/bare --top $(OWN_ESTIMATE)/agogo_vpu \
	    --lane-sdc $(OWN_FAULTS)/lane_no_min.sdc --out $(OWN_FAULTS)/min_budget > $(OWN_FAULTS)/min_budget.log 2>&1; then \
	    echo "lane_min_budget.py ran without the lane's minimum delays"; exit 1; fi
	grep -q "FAIL: .*no 'set min_delay" $(OWN_FAULTS)/min_budget.log
	if $(PYTHON) $(OWN_SCRIPTS)/lane_min_budget.py --lane $(OWN_FAULTS)/bare --top $(OWN_ESTIMATE)/agogo_vpu \
	    --out $(OWN_FAULTS)/min_budget_bare > $(OWN_FAULTS)/min_budget_bare.log 2>&1; then \
	    echo "lane_min_budget.py ran without parasitics"; exit 1; fi
	grep -q "FAIL: no parasitics" $(OWN_FAULTS)/min_budget_bare.log

# hold buffers and SLVT
	$(PYTHON) $(OWN_FAULT_SCRIPTS)/damage_cells.py $(OWN_LANE_CTS_ODB) $(abspath $(OWN_FAULTS))/lane_cells.odb
	if $(PYTHON) $(OWN_SCRIPTS)/cell_mix.py --lane $(OWN_FAULTS)/lane_cells.odb --top $(OWN_TOP_CTS_ODB) \
	    --report $(OWN_FAULTS)/cells.rpt > $(OWN_FAULTS)/cells.log 2>&1; then \
	    echo "cell_mix.py passed a lane over its hold and SLVT limits"; exit 1; fi
	grep -q "FAIL: vpu_lane: hold buffers" $(OWN_FAULTS)/cells.log
	grep -q "FAIL: vpu_lane: SLVT" $(OWN_FAULTS)/cells.log

# channels
	$(PYTHON) $(OWN_FAULT_SCRIPTS)/damage_top_odb.py $(OWN_TOP_CTS_ODB) $(abspath $(OWN_FAULTS))/top_moved.odb
	if $(PYTHON) $(OWN_SCRIPTS)/partition_report.py --lane $(OWN_LANE_CTS_ODB) --top $(OWN_FAULTS)/top_moved.odb \
	    --report $(OWN_FAULTS)/partitions.rpt > $(OWN_FAULTS)/partitions.log 2>&1; then \
	    echo "partition_report.py passed a 15 um channel"; exit 1; fi
	grep -q "FAIL: channel u_lane0 to u_lane1" $(OWN_FAULTS)/partitions.log

# IR drop over the lane's share, and a report without the figure
	mkdir -p $(OWN_FAULTS)/ir_lane $(OWN_FAULTS)/ir_top $(OWN_FAULTS)/ir_none
	printf '{"name": "vpu_lane", "figures": {"ir_drop_pct": 1.2}}\n' > $(OWN_FAULTS)/ir_lane/report.json
	printf '{"name": "agogo_vpu", "figures": {"ir_drop_pct": 1.5}}\n' > $(OWN_FAULTS)/ir_top/report.json
	printf '{"name": "agogo_vpu", "figures": {}, "not_run": ["ir"]}\n' > $(OWN_FAULTS)/ir_none/report.json
	if $(PYTHON) $(OWN_SCRIPTS)/ir_split.py --lane $(OWN_FAULTS)/ir_lane --top $(OWN_FAULTS)/ir_top \
	    --report $(OWN_FAULTS)/ir_split.rpt > $(OWN_FAULTS)/ir_split.log 2>&1; then \
	    echo "ir_split.py passed a lane drop of 1.2%"; exit 1; fi
	grep -q "FAIL: worst: lane drop" $(OWN_FAULTS)/ir_split.log
	if $(PYTHON) $(OWN_SCRIPTS)/ir_split.py --lane $(OWN_FAULTS)/ir_lane --top $(OWN_FAULTS)/ir_none \
	    --report $(OWN_FAULTS)/ir_none.rpt > $(OWN_FAULTS)/ir_none.log 2>&1; then \
	    echo "ir_split.py passed a report without the figure"; exit 1; fi
	grep -q "no figure ir_drop_pct" $(OWN_FAULTS)/ir_none.log

# hold drift without the FF parasitics, and with a placement estimate as the SS ones
	mkdir -p $(OWN_FAULTS)/hold_spef
	cp $(OWN_ESTIMATE)/vpu_lane/parasitics/SS.spef $(OWN_FAULTS)/hold_spef/SS.spef
	if $(PYTHON) $(OWN_SCRIPTS)/hold_drift.py --levels lane --out $(OWN_FAULTS)/hold_drift \
	    --lane-cts $(OWN_LANE_CTS_ODB) --lane-routed $(OWN_LANE_CTS_ODB) --lane-parasitics $(OWN_FAULTS)/hold_spef \
	    > $(OWN_FAULTS)/hold_missing.log 2>&1; then \
	    echo "hold_drift.py ran without FF parasitics"; exit 1; fi
	grep -q "FAIL: no parasitics .*FF.spef" $(OWN_FAULTS)/hold_missing.log
	cp $(OWN_ESTIMATE)/vpu_lane/parasitics/SS.spef $(OWN_FAULTS)/hold_spef/FF.spef
	if $(PYTHON) $(OWN_SCRIPTS)/hold_drift.py --levels lane --out $(OWN_FAULTS)/hold_drift \
	    --lane-cts $(OWN_LANE_CTS_ODB) --lane-routed $(OWN_LANE_CTS_ODB) --lane-parasitics $(OWN_FAULTS)/hold_spef \
	    > $(OWN_FAULTS)/hold_estimate.log 2>&1; then \
	    echo "hold_drift.py took placement estimates as extracted parasitics"; exit 1; fi
	grep -q "is a placement estimate" $(OWN_FAULTS)/hold_estimate.log
	@echo "own-checks-fail: every damaged input was caught"
