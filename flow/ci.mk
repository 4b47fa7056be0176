# ============================================================================
# ci.mk    Checks run on every landing
# ============================================================================

# Included by the root Makefile after the lane and top sections. The lane's
# flow through global placement, its early run and the equivalence proof
# are in ci-lane.

CI_OUT     := $(BUILD)/signoff
CI_THREADS ?= 8

.PHONY: ci-model ci-bench-top ci-bench-lane ci-early-top

ci: ci-model ci-bench-top ci-bench-lane ci-early-top

# ============================================================================
# Reference model
# ============================================================================

ci-model:
	$(PYTHON) -m pytest -q tests/model

# ============================================================================
# Bench, coverage and mutants on the RTL
# ============================================================================

ci-bench-top:
	signoff run signoff/orr_top.toml --only lock,design,bench,coverage,mutants \
	    -j $(CI_THREADS) --out $(CI_OUT)/ci_top

ci-bench-lane:
	signoff run signoff/orr_lane.toml --only lock,design,bench,coverage,mutants \
	    -j $(CI_THREADS) --out $(CI_OUT)/ci_lane

# ============================================================================
# Top constraints on its placement
# ============================================================================

ci-early-top: place-top
	signoff run signoff/orr_top.toml --early $(TOP_BUILD)/place/orr_top.def \
	    --out $(CI_OUT)/ci_top_early
