# ============================================================================
# survivors.mk    Checks of the top mutants that change no output
# ============================================================================

# Included by the root Makefile after flow/checks.mk, whose CHECKS,
# VERILATOR, CHECK_THREADS, CHECK_TOP_RTL, CHECK_SRAM_MODEL,
# CHECK_CELL_MODEL, require_tool and require_files it uses, with
# PROJECT_DIR of the Makefile and PYTHON of tools/flow.mk. Each check also
# runs on a broken copy that it writes itself, and fails unless that copy
# fails.

SBY    ?= sby
YOSYS  ?= yosys
SMTBMC ?= yosys-smtbmc
YICES  ?= yices-smt2

.PHONY: survivor-checks check-interp-idle check-snap-alias

survivor-checks: check-interp-idle check-snap-alias

# ============================================================================
# Interpolation pipeline at rest
# ============================================================================

INTERP_IDLE_DIR    := $(CHECKS)/interp_idle
INTERP_IDLE_JOB    := tests/interp_idle/interp_idle.sby
INTERP_IDLE_MODELS := tests/interp_idle/orr_clk_gate.sv tests/interp_idle/interp_idle_props.sv
INTERP_IDLE_RTL    := rtl/top/orr_coef_pkg.sv rtl/top/top_interp.sv
INTERP_IDLE_BROKEN := $(INTERP_IDLE_DIR)/broken

# The job reads its files from the folder that it runs in, so the broken
# copy is a small tree of its own. Its pipe_busy leaves out value, so a
# value held away from 0 is lost at the next load.
check-interp-idle:
	$(call require_tool,$(SBY))
	$(call require_tool,$(YOSYS))
	$(call require_tool,$(SMTBMC))
	$(call require_tool,$(YICES))
	$(call require_files,$(INTERP_IDLE_JOB) $(INTERP_IDLE_MODELS) $(INTERP_IDLE_RTL))
	rm -rf $(INTERP_IDLE_DIR)
	mkdir -p $(INTERP_IDLE_BROKEN)/rtl/top $(INTERP_IDLE_BROKEN)/tests/interp_idle
	cp rtl/top/orr_coef_pkg.sv $(INTERP_IDLE_BROKEN)/rtl/top/
	cp $(INTERP_IDLE_MODELS) $(INTERP_IDLE_BROKEN)/tests/interp_idle/
	sed 's/ | (|value);$$/;/' rtl/top/top_interp.sv > $(INTERP_IDLE_BROKEN)/rtl/top/top_interp.sv
	@! cmp -s rtl/top/top_interp.sv $(INTERP_IDLE_BROKEN)/rtl/top/top_interp.sv \
	    || { echo "$@: FAIL the broken copy equals rtl/top/top_interp.sv"; exit 1; }
	-$(SBY) --yosys $(YOSYS) --smtbmc $(SMTBMC) -f -d $(INTERP_IDLE_DIR)/release $(INTERP_IDLE_JOB) \
	    > $(INTERP_IDLE_DIR)/release.log 2>&1
	-cd $(INTERP_IDLE_BROKEN) && $(SBY) --yosys $(YOSYS) --smtbmc $(SMTBMC) -f -d $(INTERP_IDLE_DIR)/broken_run \
	    $(PROJECT_DIR)/$(INTERP_IDLE_JOB) > $(INTERP_IDLE_DIR)/broken.log 2>&1
	@for run in release broken; do \
	    grep -E 'summary: (engine_0 .* returned|successful|  failed assertion)|DONE' $(INTERP_IDLE_DIR)/$$run.log \
	        | sed "s/^SBY [0-9:]* \[[^]]*\] /$$run: /"; \
	done
	@failed=0; \
	if ! grep -q 'summary: successful proof by k-induction' $(INTERP_IDLE_DIR)/release.log \
	    || ! grep -q 'DONE (PASS, rc=0)' $(INTERP_IDLE_DIR)/release.log; then \
	    tail -5 $(INTERP_IDLE_DIR)/release.log; echo "$@: FAIL the release is not proved"; failed=1; fi; \
	if grep -q 'DONE (PASS' $(INTERP_IDLE_DIR)/broken.log; then \
	    echo "$@: FAIL the broken copy passes"; failed=1; \
	elif ! grep -q 'DONE (FAIL, rc=2)' $(INTERP_IDLE_DIR)/broken.log \
	    || ! grep -q 'summary:   failed assertion' $(INTERP_IDLE_DIR)/broken.log; then \
	    tail -5 $(INTERP_IDLE_DIR)/broken.log; echo "$@: FAIL no counterexample on the broken copy"; failed=1; fi; \
	[ $$failed -eq 0 ] || exit 1
	@echo "$@: PASS (release proved by k-induction, broken copy fails at $$(grep -o 'step [0-9]*$$' \
	    $(INTERP_IDLE_DIR)/broken.log | head -1))"

# ============================================================================
# Word pairs of the snapshot SRAMs
# ============================================================================

SNAP_ALIAS_DIR     := $(CHECKS)/snap_alias
SNAP_ALIAS_PROBE   := tests/snap_alias/snap_alias_probe.sv
SNAP_ALIAS_SUMMARY := tests/snap_alias/alias_summary.py
SNAP_ALIAS_BENCH   := tb/orr_tb.sv
SNAP_ALIAS_RUNS    := workload interp rollback trim_rollback regs long_run
SNAP_ALIAS_BROKEN  := long_run

# Every restore of the broken copy reads the slot 32 away from its own,
# which after the list has wrapped holds an older snapshot
SNAP_ALIAS_BROKEN_RTL = $(patsubst rtl/top/top_snap.sv,$(SNAP_ALIAS_DIR)/top_snap.sv,$(CHECK_TOP_RTL))

# $(call snap_alias_build,NAME,RTL)
define snap_alias_build
	printf '%s\n' $(2) $(CHECK_CELL_MODEL) $(CHECK_SRAM_MODEL) $(SNAP_ALIAS_PROBE) $(SNAP_ALIAS_BENCH) \
	    > $(SNAP_ALIAS_DIR)/$(1).f
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module orr_tb --Mdir $(SNAP_ALIAS_DIR)/$(1)_obj -o sim -f $(SNAP_ALIAS_DIR)/$(1).f \
	    > $(SNAP_ALIAS_DIR)/$(1)_build.log 2>&1 \
	    || { tail -20 $(SNAP_ALIAS_DIR)/$(1)_build.log; echo "$@: FAIL build of the $(1) bench"; exit 1; }
endef

# The runs and their seeds are those of the bench in designs/orr_top.json
check-snap-alias:
	$(call require_tool,$(VERILATOR))
	$(call require_tool,$(PYTHON))
	$(call require_files,designs/orr_top.json $(CHECK_TOP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) \
	    $(SNAP_ALIAS_PROBE) $(SNAP_ALIAS_SUMMARY) $(SNAP_ALIAS_BENCH))
	rm -rf $(SNAP_ALIAS_DIR) && mkdir -p $(SNAP_ALIAS_DIR)
	$(PYTHON) -c "import json, sys; \
	    runs = json.load(open('designs/orr_top.json'))['bench']['plusargs']; \
	    [print(line.split()[0][6:], line) for name in sys.argv[1:] for line in runs if line.split()[0] == '+test=' + name]" \
	    $(SNAP_ALIAS_RUNS) > $(SNAP_ALIAS_DIR)/runs.txt
	@[ $$(cut -d' ' -f1 $(SNAP_ALIAS_DIR)/runs.txt | sort -u | wc -l) -eq $(words $(SNAP_ALIAS_RUNS)) ] \
	    && [ $$(wc -l < $(SNAP_ALIAS_DIR)/runs.txt) -eq $(words $(SNAP_ALIAS_RUNS)) ] \
	    || { cat $(SNAP_ALIAS_DIR)/runs.txt; echo "$@: FAIL runs $(SNAP_ALIAS_RUNS) not found once each"; exit 1; }

# Release bench and its runs
	$(call snap_alias_build,release,$(CHECK_TOP_RTL))
	xargs -P $(CHECK_THREADS) -L 1 sh -c \
	    '$(SNAP_ALIAS_DIR)/release_obj/sim "$$@" > $(SNAP_ALIAS_DIR)/$$0.log 2>&1; echo $$? > $(SNAP_ALIAS_DIR)/$$0.exit' \
	    < $(SNAP_ALIAS_DIR)/runs.txt

# Broken copy and its run
	sed "s/ram_addr\[ram\] <= restore_address;/ram_addr[ram] <= restore_address ^ 6'd32;/" rtl/top/top_snap.sv \
	    > $(SNAP_ALIAS_DIR)/top_snap.sv
	@! cmp -s rtl/top/top_snap.sv $(SNAP_ALIAS_DIR)/top_snap.sv \
	    || { echo "$@: FAIL the broken copy equals rtl/top/top_snap.sv"; exit 1; }
	$(call snap_alias_build,broken,$(SNAP_ALIAS_BROKEN_RTL))
	-grep '^$(SNAP_ALIAS_BROKEN) ' $(SNAP_ALIAS_DIR)/runs.txt | cut -d' ' -f2- | xargs $(SNAP_ALIAS_DIR)/broken_obj/sim \
	    > $(SNAP_ALIAS_DIR)/broken_$(SNAP_ALIAS_BROKEN).log 2>&1

	@failed=0; \
	for name in $(SNAP_ALIAS_RUNS); do \
	    status=$$(cat $(SNAP_ALIAS_DIR)/$$name.exit 2>/dev/null); \
	    [ "$$status" = 0 ] || { echo "ALIAS FAIL $$name: simulation exit $$status"; failed=1; }; \
	done; \
	$(PYTHON) $(SNAP_ALIAS_SUMMARY) --ram 3 \
	    $(foreach name,$(SNAP_ALIAS_RUNS),--log $(name)=$(SNAP_ALIAS_DIR)/$(name).log) || failed=1; \
	broken_log=$(SNAP_ALIAS_DIR)/broken_$(SNAP_ALIAS_BROKEN).log; \
	mismatches=$$(grep -c '^ALIAS MISMATCH' $$broken_log); \
	grep -m 1 '^ALIAS MISMATCH' $$broken_log; \
	grep -h '^BENCH' $$broken_log | sed 's/^/broken copy, $(SNAP_ALIAS_BROKEN): /'; \
	echo "broken copy, $(SNAP_ALIAS_BROKEN): $$mismatches mismatches"; \
	[ $$mismatches -gt 0 ] || { echo "$@: FAIL the broken copy gives no mismatch"; failed=1; }; \
	[ $$failed -eq 0 ] || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: PASS ($(words $(SNAP_ALIAS_RUNS)) runs, broken copy fails with $$mismatches mismatches)"
