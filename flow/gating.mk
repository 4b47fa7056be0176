# ============================================================================
# gating.mk    Reset and equivalence checks of the clock gates
# ============================================================================

# Included by the root Makefile after flow/checks.mk, whose CHECKS,
# CHECK_SRAM_MODEL, CHECK_CELL_MODEL, CHECK_SRAM_LIB, require_tool and
# require_files it uses, with kit_libs, design_files and LIB_DIR of the
# Makefile and FOURSTATE_SIM, SYNTH_TOOL, EQUIV_TOOL and PYTHON of
# tools/flow.mk. GATING_ROOT names another tree with rtl/ and designs/,
# such as a copy with a changed gate.

GATING_ROOT    ?= .
GATING_THREADS ?= 4
YOSYS          ?= yosys

GATING_TOP_RTL = $(addprefix $(GATING_ROOT)/,$(call design_files,$(GATING_ROOT)/designs/orr_top.json))

.PHONY: check-gate-reset check-rtl-equiv

checks: check-gate-reset check-rtl-equiv

# ============================================================================
# Reset of each domain behind closed gates
# ============================================================================

GATE_RESET_DIR   ?= $(CHECKS)/gate_reset
GATE_RESET_BENCH := tests/gate_reset/orr_gate_reset_tb.sv
GATE_RESET_PROBE := tests/gate_reset/gate_reset_probe.sv
GATE_RESET_LIST  := tests/gate_reset/gated_registers.py
GATE_RESET_LIBS   = $(filter %.lib,$(call kit_libs,SS)) $(CHECK_SRAM_LIB)

# The list of gated registers and their reset values is written from the
# RTL at each run, so that every gate in the tree is checked
check-gate-reset:
	$(call require_tool,$(FOURSTATE_SIM))
	$(call require_tool,$(YOSYS))
	$(call require_files,$(GATING_ROOT)/designs/orr_top.json $(GATING_TOP_RTL) $(CHECK_SRAM_MODEL) \
	    $(CHECK_CELL_MODEL) $(GATE_RESET_LIBS) $(GATE_RESET_BENCH) $(GATE_RESET_PROBE) $(GATE_RESET_LIST))
	rm -rf $(GATE_RESET_DIR) && mkdir -p $(GATE_RESET_DIR)
	$(PYTHON) $(GATE_RESET_LIST) --top orr_top --yosys $(YOSYS) $(addprefix --liberty ,$(GATE_RESET_LIBS)) \
	    --work $(GATE_RESET_DIR)/elaborate --include $(GATE_RESET_DIR)/gated_registers.svh \
	    --list $(GATE_RESET_DIR)/gated_registers.tsv $(GATING_TOP_RTL) > $(GATE_RESET_DIR)/list.log 2>&1 \
	    || { cat $(GATE_RESET_DIR)/list.log; echo "$@: FAIL no list of gated registers"; exit 1; }
	@cat $(GATE_RESET_DIR)/list.log
	printf '%s\n' +incdir+$(GATE_RESET_DIR) $(GATING_TOP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) \
	    $(GATE_RESET_PROBE) $(GATE_RESET_BENCH) > $(GATE_RESET_DIR)/files.f
	$(FOURSTATE_SIM) -f $(GATE_RESET_DIR)/files.f --top orr_gate_reset_tb > $(GATE_RESET_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep '^GATE_RESET' $(GATE_RESET_DIR)/sim.log | grep -v '^GATE_RESET FAIL' ; \
	failures=$$(grep -c '^GATE_RESET FAIL' $(GATE_RESET_DIR)/sim.log); \
	grep '^GATE_RESET FAIL' $(GATE_RESET_DIR)/sim.log | head -40; \
	if [ $$status -ne 0 ] || [ $$failures -ne 0 ] \
	    || ! grep -qE '^GATE_RESET PASS [1-9][0-9]* gated registers' $(GATE_RESET_DIR)/sim.log; then \
	    [ $$failures -ne 0 ] || tail -5 $(GATE_RESET_DIR)/sim.log; \
	    echo "$@: FAIL ($$failures failure lines, simulation exit $$status)"; exit 1; fi
	@echo "$@: PASS"

# ============================================================================
# Gated RTL against the base release
# ============================================================================

# Release 1.1's RTL, which added the clock gates, against release 1.0's,
# both exported from the history. Later releases change the function
# (release 1.3 takes in the freeze mask and the re-arm) and are proved
# against ECO 1.2.2's patched RTL by make prove-eco-rtl.
RTL_EQUIV_DIR      ?= $(CHECKS)/rtl_equiv
RTL_EQUIV_BASE     ?= 7cdef87
RTL_EQUIV_NEW      ?= d18ac52
RTL_EQUIV_BUDGET_S ?= 1200
RTL_EQUIV_LIBS      = $(call kit_libs,SS) $(CHECK_SRAM_LIB)
RTL_EQUIV_NAMES    := tests/rtl_equiv/register_names.py

# The lane, and the top with the lanes as boxes, each proved on its own
RTL_EQUIV_UNITS := orr_lane:designs/orr_lane.json orr_top:designs/orr_top.json:orr_lane

check-rtl-equiv:
	$(call require_tool,$(SYNTH_TOOL))
	$(call require_tool,$(EQUIV_TOOL))
	$(call require_files,$(RTL_EQUIV_NAMES) tools/prove_rtl.sh)
	rm -rf $(RTL_EQUIV_DIR) && mkdir -p $(RTL_EQUIV_DIR)/base $(RTL_EQUIV_DIR)/new
	git archive $(RTL_EQUIV_BASE) rtl designs | tar -x -C $(RTL_EQUIV_DIR)/base \
	    || { echo "$@: FAIL no base release $(RTL_EQUIV_BASE)"; exit 1; }
	git archive $(RTL_EQUIV_NEW) rtl designs | tar -x -C $(RTL_EQUIV_DIR)/new \
	    || { echo "$@: FAIL no release $(RTL_EQUIV_NEW)"; exit 1; }
	SYNTH_TOOL='$(SYNTH_TOOL)' EQUIV_TOOL='$(EQUIV_TOOL)' PYTHON='$(PYTHON)' EQUIV_THREADS=$(GATING_THREADS) \
	    EQUIV_BUDGET_S=$(RTL_EQUIV_BUDGET_S) tools/prove_rtl.sh $(RTL_EQUIV_DIR)/work $(RTL_EQUIV_DIR)/base \
	    $(RTL_EQUIV_DIR)/new '$(RTL_EQUIV_LIBS)' $(RTL_EQUIV_NAMES) $(RTL_EQUIV_UNITS) > $(RTL_EQUIV_DIR)/prove.log 2>&1; \
	status=$$?; grep '^prove_rtl' $(RTL_EQUIV_DIR)/prove.log || tail -20 $(RTL_EQUIV_DIR)/prove.log; \
	if [ $$status -ne 0 ] || ! grep -q '^prove_rtl: PASS' $(RTL_EQUIV_DIR)/prove.log; then echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS"

# ============================================================================
# Sign-off's gating checks
# ============================================================================

# The setup and hold slack of each clock gate's enable at every mode and
# corner, read from the last whole sign-off run of each level, which must
# be that of the routed netlists at hand. `make gating-checks` writes the
# tables under the build folder; gating-checks-record RUN="TOP LANE" keeps
# them in runs/gating under the two run names.
GATING_SIGNOFF ?= $(BUILD)/signoff
GATING_RECORDS ?= runs/gating
GATING_SCRIPT  := scripts/gating_checks.py

.PHONY: gating-checks gating-checks-record

# $(call gating_checks,OUTDIR,TOP_LABEL,LANE_LABEL)
define gating_checks
	$(call require_files,$(LANE_BUILD)/final/orr_lane.v $(TOP_BUILD)/final/orr_top.v $(GATING_SCRIPT))
	mkdir -p $(1)
	$(PYTHON) $(GATING_SCRIPT) --run $(GATING_SIGNOFF)/orr_lane --netlist $(LANE_BUILD)/final/orr_lane.v \
	    --label $(3) --out $(1)/$(3)_orr_lane.rst
	$(PYTHON) $(GATING_SCRIPT) --run $(GATING_SIGNOFF)/orr_top --netlist $(TOP_BUILD)/final/orr_top.v \
	    --label $(2) --out $(1)/$(2)_orr_top.rst
endef

gating-checks:
	$(call gating_checks,$(BUILD)/gating,top,lane)

gating-checks-record:
	@[ $(words $(RUN)) -eq 2 ] || { echo "$@: give RUN=\"TOP_RUN LANE_RUN\""; exit 1; }
	$(call gating_checks,$(GATING_RECORDS),$(word 1,$(RUN)),$(word 2,$(RUN)))
