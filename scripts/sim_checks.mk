# ============================================================================
# sim_checks.mk : scan shift and four-state simulation targets
# ============================================================================

PYTHON    ?= python3
BUILD     ?= build
CORES     ?= 4
SIM_BUILD ?= $(BUILD)/sim_checks

# The routed databases of both levels
SIM_LANE_ODB ?= $(BUILD)/vpu_lane/results/asap7/vpu_lane/base/6_final.odb
SIM_TOP_ODB  ?= $(BUILD)/agogo_vpu/results/asap7/agogo_vpu/base/6_final.odb

# The gate-level four-state run needs both databases; 0 runs the RTL only.
FOUR_STATE_GATES ?= 1

SIM_FAULTS := $(SIM_BUILD)/faults

.PHONY: sim-checks scan-shift four-state sim-checks-fail
sim-checks: scan-shift four-state

scan-shift:
	$(PYTHON) scripts/scan_shift.py --lane-odb $(SIM_LANE_ODB) --top-odb $(SIM_TOP_ODB) \
	    --cores $(CORES) --out $(SIM_BUILD)/scan_shift

four-state:
	$(PYTHON) scripts/four_state.py --out $(SIM_BUILD)/four_state \
	    $(if $(filter 1,$(FOUR_STATE_GATES)),--gates --lane-odb $(SIM_LANE_ODB) --top-odb $(SIM_TOP_ODB))

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# Each check must fail here with its own message; a pass is an error. The
# lane gets three broken chains and keeps one whole: a scan input tied low,
# a scan enable tied low (which only the simulation sees) and two links
# swapped. The top gets a ring_clk chain crossed with a clk chain and a
# synchronizer's first stage moved to the end of a chain.
sim-checks-fail:
	rm -rf $(SIM_FAULTS) && mkdir -p $(SIM_FAULTS)
	$(PYTHON) tests/faults/damage_scan_odb.py $(abspath $(SIM_LANE_ODB)) \
	    $(abspath $(SIM_FAULTS))/lane_damaged.odb si-tie,se-tie,swap
	if $(PYTHON) scripts/scan_shift.py --lane-only --lane-odb $(SIM_FAULTS)/lane_damaged.odb \
	    --out $(SIM_FAULTS)/scan_lane > $(SIM_FAULTS)/scan_lane.log 2>&1; then \
	    echo "scan_shift.py passed a lane with broken chains"; exit 1; fi
	test $$(grep -c "^FAIL: chain [0-3] (lane): scan_out is no delayed copy of scan_in" \
	    $(SIM_FAULTS)/scan_lane.log) -eq 2
	grep -q "^FAIL: vpu_lane: .* flops on no chain" $(SIM_FAULTS)/scan_lane.log
	grep -q "^  *[0-3] lane .* ok$$" $(SIM_FAULTS)/scan_lane.log
	$(PYTHON) tests/faults/damage_scan_odb.py $(abspath $(SIM_TOP_ODB)) \
	    $(abspath $(SIM_FAULTS))/top_damaged.odb cross,sync-end
	if $(PYTHON) scripts/scan_shift.py --structure-only --lane-odb $(SIM_LANE_ODB) \
	    --top-odb $(SIM_FAULTS)/top_damaged.odb --out $(SIM_FAULTS)/scan_top > $(SIM_FAULTS)/scan_top.log 2>&1; then \
	    echo "scan_shift.py passed crossed clocks and a chain ending on a synchronizer"; exit 1; fi
	grep -q "^FAIL: agogo_vpu chain [0-9]*: mixes clocks" $(SIM_FAULTS)/scan_top.log
	grep -q "^FAIL: agogo_vpu chain [0-9]*: ends on synchronizer stage" $(SIM_FAULTS)/scan_top.log
	$(PYTHON) tests/faults/damage_reset_rtl.py $(SIM_FAULTS)/vpu_scoreboard.sv
	if $(PYTHON) scripts/four_state.py --out $(SIM_FAULTS)/four_state \
	    --replace rtl/top/vpu_scoreboard.sv=$(SIM_FAULTS)/vpu_scoreboard.sv \
	    > $(SIM_FAULTS)/four_state.log 2>&1; then \
	    echo "four_state.py passed a flags register without reset"; exit 1; fi
	grep -q "^FAIL: rtl: seq_cmp_flags is unknown after reset" $(SIM_FAULTS)/four_state.log
	@echo "sim-checks-fail: every damaged input was caught"
