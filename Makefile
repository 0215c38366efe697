# ============================================================================
# Makefile : build, test and sign-off targets of Agogo-VPU
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   ?= build
CORES   ?= 4

.PHONY: test lock

# ----------------------------------------------------------------------------
# CI entry point
# ----------------------------------------------------------------------------
test: lock

lock:
	signoff run signoff/vpu_lane.toml --only lock --out $(BUILD)/ci/lock_vpu_lane
	signoff run signoff/agogo_vpu.toml --only lock --out $(BUILD)/ci/lock_agogo_vpu
