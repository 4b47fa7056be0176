# ============================================================================
# eco_function.mk    Patched sources and function checks of the ECOs
# ============================================================================

# Included by the root Makefile after flow/checks.mk, whose VERILATOR,
# CHECK_THREADS, CHECK_CELL_MODEL and require_* it uses. The frozen
# release's rtl/, model/, tb/ and tests/ stay as they are. eco/*.patch is
# applied to a copy of them in ECO_SRC, which designs/orr_top_eco.json names.
# ECO_TOP_RTL is the patched RTL and ECO_RTL_STAMP the file that marks the
# copy as made, for the layout stage of the ECO.

# ECO selects the change: 1.2.1 on the release's top, or 1.2.2 on the
# layout of 1.2.1, whose patches come after those of 1.2.1
ECO ?= 1.2.1

ifeq ($(ECO),1.2.1)
ECO_BUILD     := $(BUILD)/eco
ECO_DESIGN    := designs/orr_top_eco.json
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
else ifeq ($(ECO),1.2.2)
ECO_BUILD     := $(BUILD)/eco2
ECO_DESIGN    := designs/orr_top_eco2.json
ECO_PATCHES   := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/1.2.2/*.patch))
else
$(error ECO is 1.2.1 or 1.2.2, not $(ECO))
endif

ECO_SRC       := $(ECO_BUILD)/src
ECO_SOURCES    = $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)
ECO_RTL_STAMP := $(ECO_SRC)/patches.log
ECO_TOP_RTL    = $(patsubst build/$(notdir $(ECO_BUILD))/src/%,$(ECO_SRC)/%,$(call design_files,$(ECO_DESIGN)))

.PHONY: eco-rtl eco-model eco-bench

# ============================================================================
# Patched copy
# ============================================================================

$(ECO_BUILD)/stamps/src: FORCE
	$(call write_stamp,$(ECO_SOURCES) $(ECO_PATCHES))

# A patch must apply exactly: no fuzz, no offset and no hunk refused
$(ECO_RTL_STAMP): $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	( for patch in $(ECO_PATCHES); do \
	    echo "== $$patch"; \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	        || { echo "eco-rtl: FAIL $$patch does not apply"; exit 1; }; \
	done ) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@if grep -E '^Hunk' $@.tmp; then echo "eco-rtl: FAIL a patch applies only with an offset or fuzz"; exit 1; fi
	mv $@.tmp $@

eco-rtl: $(ECO_RTL_STAMP)
	$(call require_files,$(ECO_DESIGN) $(ECO_TOP_RTL))
	@grep -c '^patching file' $< | xargs printf 'eco-rtl: PASS %s files patched\n'

# ============================================================================
# Reference model
# ============================================================================

eco-model: eco-rtl
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/model

# ============================================================================
# Benches on the patched RTL
# ============================================================================

# The locked bench (its patched copy) with the runs of the design file, and
# the mask bench with the runs that sign-off takes as its extra bench
ECO_BENCH     := $(ECO_BUILD)/bench
ECO_MASK_RUNS := +test=mask_regs,+seed=1 +test=mask_lanes,+seed=2 +test=mask_events,+seed=3 \
                 +test=mask_window,+seed=4 +test=mask_trim,+seed=5
ECO_MAIN_RUNS  = $(shell $(PYTHON) -c "import json; \
                   print(' '.join(run.replace(' ', ',') for run in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")
ECO_PERIOD    := 0.909

$(ECO_BENCH)/%/obj/sim: $(ECO_RTL_STAMP)
	$(call require_tool,$(VERILATOR))
	rm -rf $(ECO_BENCH)/$* && mkdir -p $(ECO_BENCH)/$*
	printf '%s\n' $(ECO_TOP_RTL) $(ECO_SRC)/tb/models/fakeram7_64x256.sv $(CHECK_CELL_MODEL) $(ECO_SRC)/tb/$*.sv \
	    > $(ECO_BENCH)/$*/files.f
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $* --Mdir $(ECO_BENCH)/$*/obj -o sim -f $(ECO_BENCH)/$*/files.f \
	    > $(ECO_BENCH)/$*/build.log 2>&1 || { tail -20 $(ECO_BENCH)/$*/build.log; echo "eco-bench: FAIL build of $*"; exit 1; }

# Runs go from the project root, as sign-off starts them, CHECK_THREADS at
# a time. A run passes on BENCH PASS with no ERROR line and a zero exit.
eco-bench: $(ECO_BENCH)/orr_tb/obj/sim $(ECO_BENCH)/orr_mask_tb/obj/sim
	rm -rf $(ECO_BENCH)/runs && mkdir -p $(ECO_BENCH)/runs
	@printf '%s\n' $(addprefix orr_tb:,$(ECO_MAIN_RUNS)) $(addprefix orr_mask_tb:,$(ECO_MASK_RUNS)) \
	    | xargs -P $(CHECK_THREADS) -I RUN sh -c ' \
	        top=$${1%%:*}; args=$$(echo $${1#*:} | tr , " "); \
	        name=$$top.$$(echo $$args | tr -d + | tr " =" "_-"); log=$(ECO_BENCH)/runs/$$name.log; \
	        $(ECO_BENCH)/$$top/obj/sim $$args +period_ns=$(ECO_PERIOD) > $$log 2>&1; status=$$?; \
	        if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -qE "^(BENCH FAIL|ERROR)" $$log; then \
	            echo "eco-bench: PASS $$name"; else echo "eco-bench: FAIL $$name"; fi' sh RUN \
	    | sort | tee $(ECO_BENCH)/runs/summary.txt
	@grep -h -E '^(masked lane|lane [0-7] stuck|mask write|auto_trim set)' $(ECO_BENCH)/runs/orr_mask_tb.*.log
	@if grep -q 'FAIL' $(ECO_BENCH)/runs/summary.txt \
	    || [ $$(grep -c PASS $(ECO_BENCH)/runs/summary.txt) -ne $(words $(ECO_MAIN_RUNS) $(ECO_MASK_RUNS)) ]; then \
	    echo "eco-bench: FAIL"; exit 1; fi
	@echo "eco-bench: PASS $(words $(ECO_MAIN_RUNS) $(ECO_MASK_RUNS)) runs"

# ============================================================================
# Re-armed rollback against the older RTL
# ============================================================================

# The event runs of ECO 1.2.2's patched bench, built on the RTL of release
# 1.2, of ECO 1.2.1 and of ECO 1.2.2. Each run must fail with ERROR lines on
# the two older ones, which drop a restore beat on events 9 cycles apart,
# and pass on ECO 1.2.2.
REARM_FAULT := $(BUILD)/eco2/rearm_fault
REARM_RUNS  := +test=event_spacing,+seed=13 +test=sustained_clip,+seed=14
REARM_RTL   := release_1.2:designs/orr_top.json eco_1.2.1:designs/orr_top_eco.json \
               eco_1.2.2:designs/orr_top_eco2.json
REARM_BENCH := $(BUILD)/eco2/src/tb/models/fakeram7_64x256.sv $(CHECK_CELL_MODEL) $(BUILD)/eco2/src/tb/orr_tb.sv

.PHONY: eco-rearm-fault

eco-rearm-fault:
	@$(MAKE) --no-print-directory ECO=1.2.1 eco-rtl
	@$(MAKE) --no-print-directory ECO=1.2.2 eco-rtl
	$(call require_tool,$(VERILATOR))
	rm -rf $(REARM_FAULT) && mkdir -p $(REARM_FAULT)

	@for entry in $(REARM_RTL); do \
	    rtl=$${entry%%:*}; dir=$(REARM_FAULT)/$$rtl; mkdir -p $$dir/runs; \
	    $(PYTHON) -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" $${entry#*:} \
	        > $$dir/files.f; \
	    printf '%s\n' $(REARM_BENCH) >> $$dir/files.f; \
	    echo "eco-rearm-fault: build on $$rtl"; \
	    $(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	        --top-module orr_tb --Mdir $$dir/obj -o sim -f $$dir/files.f > $$dir/build.log 2>&1 \
	        || { tail -20 $$dir/build.log; echo "eco-rearm-fault: FAIL build on $$rtl"; exit 1; }; \
	done

	@verdict=PASS; \
	for entry in $(REARM_RTL); do \
	    rtl=$${entry%%:*}; dir=$(REARM_FAULT)/$$rtl; \
	    for run in $(REARM_RUNS); do \
	        args=$$(echo $$run | tr , " "); name=$$(echo $$args | tr -d + | tr " =" "_-"); log=$$dir/runs/$$name.log; \
	        start=$$(date +%s.%N); \
	        $$dir/obj/sim $$args +period_ns=$(ECO_PERIOD) > $$log 2>&1; status=$$?; \
	        seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	        errors=$$(grep -c '^ERROR' $$log); \
	        if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && [ $$errors -eq 0 ]; then \
	            result=passes; else result=fails; fi; \
	        if [ $$rtl = eco_1.2.2 ]; then expected=$$([ $$result = passes ] && echo yes); \
	        else expected=$$([ $$result = fails ] && [ $$errors -gt 0 ] && echo yes); fi; \
	        if [ -n "$$expected" ]; then mark="as expected"; else mark="NOT as expected"; verdict=FAIL; fi; \
	        printf 'eco-rearm-fault: %-11s %-25s %s %s (%d ERROR lines, %.1f s)\n' \
	            $$rtl $$name $$result "$$mark" $$errors $$seconds; \
	        grep -m 10 '^ERROR' $$log | sed 's/^/    /'; \
	    done; \
	done; \
	echo "eco-rearm-fault: $$verdict"; [ $$verdict = PASS ]
