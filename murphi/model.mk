# ============================================================================
# model.mk : Murphi protocol models for make model
# ============================================================================

MODEL_DIR     := build/murphi
MODEL_TIMEOUT := 300
MODEL_THREADS := 4
MODELS        := lane_scoreboard top_issue
MODEL_RUNS    := $(addprefix model-,$(MODELS))
MODEL_SOURCES := $(addprefix $(MODEL_DIR)/,$(addsuffix .c,$(MODELS)))
MODEL_BINS    := $(addprefix $(MODEL_DIR)/,$(MODELS))

.PHONY: model $(MODEL_RUNS)
.SECONDARY: $(MODEL_SOURCES)

model: $(MODEL_RUNS)

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------

$(MODEL_SOURCES): $(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A time-out, an error, a failed invariant or a deadlock fails the run, and so
# does a verifier that ends without its closing summary.
$(MODEL_RUNS): model-%: $(MODEL_DIR)/%
	@echo "model $*: checking, at most $(MODEL_TIMEOUT) s"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -v "^\s*thread" $(MODEL_DIR)/$*.log | tail -60; \
	  echo "model $*: FAIL, exit status $$status, log in $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass, $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | sed 's/^\s*//')"
