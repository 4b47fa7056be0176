# ============================================================================
# ci.mk    Checks run on every landing
# ============================================================================

# Included by the root Makefile after the lane and top sections. The lane's
# flow through global placement, its early run and the equivalence proof
# are in ci-lane.

CI_OUT     := $(BUILD)/signoff
CI_THREADS ?= 8

.PHONY: ci-model ci-bench-top ci-bench-lane ci-bench-interp ci-early-top

ci: ci-model ci-bench-top ci-bench-lane ci-bench-snap ci-bench-interp ci-early-top check-floorplan-top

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
# Top bench at the smaller interpolator counts
# ============================================================================

# The committed cases and the sign-off bench use the design's own N_INTERP.
# Each smaller count gets cases of its own in the build folder and a bench
# that passes the count to the design. The bench is compiled without C++
# optimization, because that compile takes over a minute and the runs only
# a few seconds.
INTERP_DIR    := $(BUILD)/ci_interp
INTERP_COUNTS := 1 2
INTERP_RUNS   := workload interp

.PHONY: $(addprefix ci-bench-interp-,$(INTERP_COUNTS))

ci-bench-interp: $(addprefix ci-bench-interp-,$(INTERP_COUNTS))

$(addprefix ci-bench-interp-,$(INTERP_COUNTS)): ci-bench-interp-%:
	$(call require_tool,$(VERILATOR))
	$(call require_files,designs/orr_top.json $(CHECK_TOP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) tb/orr_tb.sv)
	rm -rf $(INTERP_DIR)/$* && mkdir -p $(INTERP_DIR)/$*
	$(PYTHON) model/make_cases.py --n-interp $* --out $(INTERP_DIR)/$*/cases --only $(INTERP_RUNS) \
	    > $(INTERP_DIR)/$*/cases.log 2>&1 || { cat $(INTERP_DIR)/$*/cases.log; echo "$@: FAIL cases"; exit 1; }
	printf '%s\n' $(CHECK_TOP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) tb/orr_tb.sv > $(INTERP_DIR)/$*/files.f
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style -DORR_N_INTERP=$* \
	    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	    --top-module orr_tb --Mdir $(INTERP_DIR)/$*/obj -o orr_tb -f $(INTERP_DIR)/$*/files.f \
	    > $(INTERP_DIR)/$*/build.log 2>&1 || { tail -20 $(INTERP_DIR)/$*/build.log; echo "$@: FAIL build"; exit 1; }
	@failed=0; for run in $(INTERP_RUNS); do \
	    log=$(INTERP_DIR)/$*/$$run.log; \
	    $(INTERP_DIR)/$*/obj/orr_tb +test=$$run +seed=1 +case_root=$(INTERP_DIR)/$*/cases > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(ERROR|FIGURE replacements)' $$log | head -5; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -qE '^(BENCH FAIL|ERROR)' $$log; then \
	        failed=1; echo "$@: FAIL $$run"; else echo "$@: PASS $$run"; fi; \
	done; [ $$failed -eq 0 ]

# ============================================================================
# Top constraints on its placement
# ============================================================================

ci-early-top: place-top
	signoff run signoff/orr_top.toml --early $(TOP_BUILD)/place/orr_top.def \
	    --out $(CI_OUT)/ci_top_early
