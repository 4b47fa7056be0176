# ============================================================================
# prove.mk    RTL of a release against the patched ECO RTL
# ============================================================================

# Included by the root Makefile after flow/checks.mk, whose CHECK_SRAM_LIB,
# require_tool and require_files it uses, with kit_libs of the Makefile and
# SYNTH_TOOL, EQUIV_TOOL, EQUIV_BUDGET_S and PYTHON of tools/flow.mk. Both
# trees are taken from the repository's history, so the work tree's own
# files do not enter the proof.

PROOF_BASE    ?= f0f7f39
PROOF_NEW     ?= HEAD
PROOF_PATCHES ?= eco/*.patch eco/1.2.2/*.patch
PROOF_DIR     ?= $(BUILD)/prove_release
PROOF_THREADS ?= 4
PROOF_LIBS     = $(call kit_libs,SS) $(CHECK_SRAM_LIB)

# The lane on its own, then the top with the lanes as boxes and the SRAMs
# at their Liberty pins
PROOF_UNITS := orr_lane:designs/orr_lane.json orr_top:designs/orr_top.json:orr_lane

.PHONY: prove-eco-rtl

prove-eco-rtl:
	$(call require_tool,$(SYNTH_TOOL))
	$(call require_tool,$(EQUIV_TOOL))
	$(call require_files,$(PROOF_LIBS) tools/prove_release.sh)
	@mkdir -p $(dir $(PROOF_DIR))
	@start=$$(date +%s); \
	SYNTH_TOOL='$(SYNTH_TOOL)' EQUIV_TOOL='$(EQUIV_TOOL)' PYTHON='$(PYTHON)' EQUIV_THREADS=$(PROOF_THREADS) \
	    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) PROOF_PATCHES='$(PROOF_PATCHES)' \
	    tools/prove_release.sh $(PROOF_BASE) $(PROOF_NEW) $(PROOF_DIR) '$(PROOF_LIBS)' $(PROOF_UNITS) \
	    > $(PROOF_DIR).log 2>&1; \
	status=$$?; \
	grep '^prove_release' $(PROOF_DIR).log || tail -20 $(PROOF_DIR).log; \
	echo "$@: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^prove_release: PASS' $(PROOF_DIR).log; then \
	    echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS"
