# ============================================================================
# checks.mk    Project checks beside the sign-off command
# ============================================================================

# Included by the root Makefile after flow/top/top.mk. It uses the kit and
# build settings of both (KIT_LEFS, kit_libs, design_files, LANE_BUILD,
# TOP_BUILD, the SDC names) and FOURSTATE_SIM, OPENROAD and PYTHON from
# tools/flow.mk.

CHECKS    := $(BUILD)/checks
VERILATOR ?= verilator
STA       ?= sta

CHECK_THREADS ?= 3

.PHONY: checks check-fourstate check-freeze check-vt check-channels check-spares \
        check-clocks check-flat check-north-window check-scan check-restart-netlist

checks: check-fourstate check-freeze check-vt check-channels check-spares check-clocks check-flat check-north-window \
        check-scan check-restart-netlist check-integration-sdc views-compare

# $(call require_files,FILES)
define require_files
	@for file in $(1); do \
	    test -f "$$file" || { echo "$@: FAIL missing input $$file"; exit 1; }; \
	done
endef

# $(call require_tool,COMMAND)
define require_tool
	@test -n "$(firstword $(1))" || { echo "$@: FAIL no program given"; exit 1; }
	@command -v $(firstword $(1)) > /dev/null || { echo "$@: FAIL missing program $(firstword $(1))"; exit 1; }
endef

# ============================================================================
# Simulation inputs
# ============================================================================

CHECK_TOP_RTL    = $(call design_files,designs/orr_top.json)
CHECK_SRAM_MODEL := tb/models/fakeram7_64x256.sv
CHECK_CELL_MODEL  = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ============================================================================
# Four-state reset check
# ============================================================================

FOURSTATE_DIR   := $(CHECKS)/fourstate
FOURSTATE_BENCH := tests/fourstate/orr_fourstate_tb.sv

check-fourstate:
	$(call require_tool,$(FOURSTATE_SIM))
	$(call require_files,designs/orr_top.json $(CHECK_TOP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) $(FOURSTATE_BENCH))
	rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(CHECK_TOP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) $(FOURSTATE_BENCH) > $(FOURSTATE_DIR)/files.f
	$(FOURSTATE_SIM) -f $(FOURSTATE_DIR)/files.f --top orr_fourstate_tb > $(FOURSTATE_DIR)/sim.log 2>&1 \
	    || { tail -20 $(FOURSTATE_DIR)/sim.log; echo "$@: FAIL simulation exit"; exit 1; }
	@grep '^FOURSTATE' $(FOURSTATE_DIR)/sim.log
	@if grep -q '^FOURSTATE FAIL' $(FOURSTATE_DIR)/sim.log \
	    || ! grep -q '^FOURSTATE PASS$$' $(FOURSTATE_DIR)/sim.log \
	    || ! grep -qE '^FOURSTATE window core cycles [0-9]+ to [0-9]+, [1-9][0-9]* cycles checked$$' $(FOURSTATE_DIR)/sim.log; \
	then echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS"

# ============================================================================
# Freeze latency
# ============================================================================

FREEZE_DIR   := $(CHECKS)/freeze
FREEZE_BENCH := tests/freeze/orr_freeze_tb.sv

# The bench reads registers by hierarchical name, so it runs on the RTL only
check-freeze:
	$(call require_tool,$(VERILATOR))
	$(call require_files,designs/orr_top.json $(CHECK_TOP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) $(FREEZE_BENCH))
	rm -rf $(FREEZE_DIR) && mkdir -p $(FREEZE_DIR)
	printf '%s\n' $(CHECK_TOP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) $(FREEZE_BENCH) > $(FREEZE_DIR)/files.f
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module orr_freeze_tb --Mdir $(FREEZE_DIR)/obj -o orr_freeze_tb -f $(FREEZE_DIR)/files.f \
	    > $(FREEZE_DIR)/build.log 2>&1 || { tail -20 $(FREEZE_DIR)/build.log; echo "$@: FAIL build"; exit 1; }
	$(FREEZE_DIR)/obj/orr_freeze_tb > $(FREEZE_DIR)/sim.log 2>&1 \
	    || { tail -20 $(FREEZE_DIR)/sim.log; echo "$@: FAIL simulation exit"; exit 1; }
	@grep '^FREEZE' $(FREEZE_DIR)/sim.log
	@lanes=$$(grep -cE '^FREEZE lane [0-7]: clip 0, frz_req 1, top freeze 2, frz_hold 3 to 3, latency 4$$' $(FREEZE_DIR)/sim.log); \
	if grep -q '^FREEZE FAIL' $(FREEZE_DIR)/sim.log || ! grep -q '^FREEZE PASS$$' $(FREEZE_DIR)/sim.log \
	    || [ "$$lanes" -ne 8 ]; then echo "$@: FAIL ($$lanes of 8 lanes at latency 4)"; exit 1; fi
	@echo "$@: PASS"

# ============================================================================
# Physical checks
# ============================================================================

# The routed databases
CHECK_LANE_DEF ?= $(LANE_BUILD)/final/orr_lane.def
CHECK_TOP_DEF  ?= $(TOP_BUILD)/final/orr_top.def
CHECK_LANE_LEF ?= $(LANE_BUILD)/abstract/orr_lane.lef
CHECK_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

check-vt: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	$(call require_tool,$(PYTHON))
	$(call require_files,$^ scripts/check_vt_share.py)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_vt_share.py --level lane=$(CHECK_LANE_DEF) --level top=$(CHECK_TOP_DEF) \
	    --slvt-max 28 --report $(CHECKS)/vt_share.rpt

check-channels: $(CHECK_TOP_DEF) $(CHECK_LANE_LEF)
	$(call require_tool,$(PYTHON))
	$(call require_files,$^ $(CHECK_SRAM_LEF) scripts/check_channels.py)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_channels.py --def $(CHECK_TOP_DEF) --lef $(CHECK_LANE_LEF) --lef $(CHECK_SRAM_LEF) \
	    --channel-max 12 --report $(CHECKS)/channels.rpt

# Spare cells of both levels, with their area and their leakage at the
# typical corner, which is the power corner of sign-off
SPARE_MAX_PCT := 2

check-spares: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	$(call require_tool,$(PYTHON))
	$(call require_files,$^ scripts/spare_report.py)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/spare_report.py --level lane=$(CHECK_LANE_DEF) --level top=$(CHECK_TOP_DEF) \
	    $(addprefix --lib ,$(call kit_libs,TT)) --corner TT --max-pct $(SPARE_MAX_PCT) --clusters \
	    --report $(CHECKS)/spares.rpt

# ============================================================================
# Final databases
# ============================================================================

# Sign-off writes each level's routed layout, netlist and parasitics
SIGNOFF_OUT        := $(BUILD)/signoff
CHECK_CORNERS      := SS FF
CHECK_LANE_FINAL   ?= $(SIGNOFF_OUT)/orr_lane
CHECK_TOP_FINAL    ?= $(SIGNOFF_OUT)/orr_top
CHECK_LANE_TREE    ?= $(CHECK_LANE_FINAL)/layout/final.def
CHECK_TOP_TREE     ?= $(CHECK_TOP_FINAL)/layout/final.def
CHECK_LANE_NETLIST ?= $(CHECK_LANE_FINAL)/layout/final.v
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_FINAL)/layout/final.v
CHECK_LANE_SPEF_SS ?= $(CHECK_LANE_FINAL)/parasitics/SS.spef
CHECK_LANE_SPEF_FF ?= $(CHECK_LANE_FINAL)/parasitics/FF.spef
CHECK_TOP_SPEF_SS  ?= $(CHECK_TOP_FINAL)/parasitics/SS.spef
CHECK_TOP_SPEF_FF  ?= $(CHECK_TOP_FINAL)/parasitics/FF.spef
CHECK_SRAM_LIB     := $(LIB_DIR)/fakeram7_64x256.lib
CHECK_LANE_LIB      = $(dir $(CHECK_LANE_LEF))orr_lane_$(1).lib

# ============================================================================
# Clock insertion delay and skew
# ============================================================================

CLOCKS_DIR := $(CHECKS)/clocks

# The lane is measured at its own pins, the top adds each lane's insertion
# from the lane report of the same corner to the arrival at its pin. Without
# SPEF the wires are estimated with each level's own wire model.
$(CLOCKS_DIR)/lane_%.rpt: FORCE
	@mkdir -p $(CLOCKS_DIR) && rm -f $@
	-LEVEL=lane CORNER=$* LEF_FILES='$(KIT_LEFS)' LIB_FILES='$(call kit_libs,$*)' \
	    DEF_FILE=$(CHECK_LANE_TREE) SDC_FILE=$(LANE_SDC_FUNC) SPEF_FILE=$(CHECK_LANE_SPEF_$*) \
	    RC_FILE=flow/lane/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_LIMITS='core_clk 200 35 lane_clk 350 80' REPORT_FILE=$@ \
	    $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $(CLOCKS_DIR)/lane_$*.log 2>&1

$(CLOCKS_DIR)/top_%.rpt: $(CLOCKS_DIR)/lane_%.rpt FORCE
	@rm -f $@
	-LEVEL=top CORNER=$* LEF_FILES='$(KIT_LEFS) $(CHECK_LANE_LEF) $(CHECK_SRAM_LEF)' \
	    LIB_FILES='$(call kit_libs,$*) $(CHECK_SRAM_LIB) $(call CHECK_LANE_LIB,$*)' \
	    DEF_FILE=$(CHECK_TOP_TREE) SDC_FILE=$(TOP_SDC_FUNC) SPEF_FILE=$(CHECK_TOP_SPEF_$*) \
	    RC_FILE=flow/top/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) ACROSS_LIMITS='core_clk 600 100' BLOCK_MASTER=orr_lane \
	    BLOCK_CLOCK_PIN=core_clk BLOCK_REPORT=$< REPORT_FILE=$@ \
	    $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $(CLOCKS_DIR)/top_$*.log 2>&1

CLOCK_REPORTS := $(foreach corner,$(CHECK_CORNERS),$(CLOCKS_DIR)/lane_$(corner).rpt $(CLOCKS_DIR)/top_$(corner).rpt)

check-clocks: $(CLOCK_REPORTS)
	$(call require_tool,$(OPENROAD))
	@failed=0; for report in $^; do \
	    if [ -f $$report ]; then grep -E '^(clock|across|pins) ' $$report; fi; \
	    if [ ! -f $$report ] || ! grep -qE '^clock_report: PASS (lane|top) (SS|FF)$$' $$report; then \
	        failed=1; log=$${report%.rpt}.log; grep -h 'clock_report: FAIL' $$log 2>/dev/null || tail -5 $$log; \
	        echo "$@: FAIL $$(basename $$report .rpt)"; fi; \
	done; [ $$failed -eq 0 ] || exit 1
	@echo "$@: PASS"

# ============================================================================
# Flat timing and Gray pointer table
# ============================================================================

FLAT_DIR := $(CHECKS)/flat
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# One session for each mode and corner. The lane netlist defines orr_lane,
# so no lane view is read.
$(FLAT_DIR)/%.txt: FORCE
	@mkdir -p $(FLAT_DIR) && rm -f $@
	-MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) TOP_DESIGN=orr_top BLOCK_MASTER=orr_lane \
	    LIB_FILES='$(call kit_libs,$(call flat_corner,$*)) $(CHECK_SRAM_LIB)' \
	    TOP_NETLIST=$(CHECK_TOP_NETLIST) BLOCK_NETLIST=$(CHECK_LANE_NETLIST) \
	    TOP_SPEF=$(CHECK_TOP_SPEF_$(call flat_corner,$*)) BLOCK_SPEF=$(CHECK_LANE_SPEF_$(call flat_corner,$*)) \
	    SDC_FILE=constraints/orr_top_$(call flat_mode,$*).sdc GRAY=$(if $(filter func,$(call flat_mode,$*)),1,0) \
	    NORTH=1 OUT_FILE=$@ $(STA) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1

# The lane's north input budgets (ps outside, latest and earliest), as in
# constraints/orr_lane_func.sdc and orr_lane_shift.sdc
FLAT_NORTH_BUDGETS := func {759 25} shift {5000 25}

$(CHECKS)/north_budgets.rst: $(FLAT_RUNS) FORCE
	@rm -f $@
	-NORTH_TABLE=$@ NORTH_RESULTS='$(FLAT_RUNS)' NORTH_BUDGETS='$(FLAT_NORTH_BUDGETS)' \
	    $(STA) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/north_table.log 2>&1

$(CHECKS)/gray_table.rst: $(FLAT_RUNS) FORCE
	@rm -f $@
	-GRAY_TABLE=$@ GRAY_RESULTS='$(filter $(FLAT_DIR)/func_%,$(FLAT_RUNS))' GRAY_BUSES=16 \
	    GRAY_DELAY_PS=700 GRAY_SKEW_PS=120 $(STA) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/gray_table.log 2>&1

check-flat: $(CHECKS)/gray_table.rst $(CHECKS)/north_budgets.rst
	$(call require_tool,$(STA))
	@failed=0; for run in $(FLAT_RUNS); do \
	    log=$(FLAT_DIR)/$$(basename $$run .txt).log; \
	    if [ -f $$run ]; then grep '^wns ' $$run; fi; \
	    if grep -q 'flat_timing: FAIL' $$log || [ $$(grep -cE '^wns (setup|hold) mode \S+ corner \S+ slack_ps -?[0-9.]+ endpoint ' $$run 2>/dev/null) -ne 2 ]; then \
	        failed=1; grep -h 'flat_timing: FAIL' $$log || tail -5 $$log; echo "$@: FAIL $$(basename $$run .txt)"; \
	    elif grep -qE '^wns \S+ mode \S+ corner \S+ slack_ps -' $$run; then \
	        failed=1; echo "$@: FAIL negative slack in $$(basename $$run .txt)"; fi; \
	done; \
	grep -h 'flat_timing: ' $(FLAT_DIR)/gray_table.log; \
	grep -q '^flat_timing: PASS Gray pointer table' $(FLAT_DIR)/gray_table.log || failed=1; \
	[ -f $< ] && tail -n +7 $<; \
	grep -h 'flat_timing: ' $(FLAT_DIR)/north_table.log; \
	grep -q '^flat_timing: PASS north input budgets' $(FLAT_DIR)/north_table.log || failed=1; \
	[ -f $(CHECKS)/north_budgets.rst ] && tail -n +7 $(CHECKS)/north_budgets.rst; \
	[ $$failed -eq 0 ] || exit 1
	@echo "$@: PASS"

# ============================================================================
# North input window of the lane
# ============================================================================

# Setup at SS plus hold at FF at every timed north input of the lane, in
# each mode, from the lane's sign-off netlist and parasitics with its own
# constraints and port budgets
WINDOW_DIR  := $(CHECKS)/north_window
WINDOW_RUNS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(WINDOW_DIR)/$(mode)_$(corner).txt))

$(WINDOW_DIR)/%.txt: FORCE
	@mkdir -p $(WINDOW_DIR) && rm -f $@
	-MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) LIB_FILES='$(call kit_libs,$(call flat_corner,$*))' \
	    NETLIST=$(CHECK_LANE_NETLIST) SPEF=$(CHECK_LANE_SPEF_$(call flat_corner,$*)) \
	    SDC_FILE=constraints/orr_lane_$(call flat_mode,$*).sdc OUT_FILE=$@ \
	    $(STA) -no_init -exit scripts/north_window.tcl > $(WINDOW_DIR)/$*.log 2>&1

$(CHECKS)/north_window.rst: $(WINDOW_RUNS) FORCE
	@rm -f $@
	-WINDOW_TABLE=$@ WINDOW_RESULTS='$(WINDOW_RUNS)' WINDOW_SUM_PS=10 WINDOW_HOLD_PS=6 \
	    $(STA) -no_init -exit scripts/north_window.tcl > $(WINDOW_DIR)/table.log 2>&1

check-north-window: $(CHECKS)/north_window.rst
	$(call require_tool,$(STA))
	@failed=0; for run in $(WINDOW_RUNS); do \
	    log=$(WINDOW_DIR)/$$(basename $$run .txt).log; \
	    if grep -q 'north_window: FAIL' $$log || ! grep -q '^port ' $$run 2>/dev/null; then \
	        failed=1; grep -h 'north_window: FAIL' $$log || tail -5 $$log; echo "$@: FAIL $$(basename $$run .txt)"; fi; \
	done; \
	grep -h 'north_window: ' $(WINDOW_DIR)/table.log; \
	grep -q '^north_window: PASS' $(WINDOW_DIR)/table.log || failed=1; \
	[ -f $< ] && tail -n +7 $<; \
	[ $$failed -eq 0 ] || exit 1
	@echo "$@: PASS"

# ============================================================================
# Scan shift
# ============================================================================

SCAN_DIR        := $(CHECKS)/scan
SCAN_TB         := tests/scan/scan_shift.sv
SCAN_LIBS        = $(call kit_libs,SS)
SCAN_MAX_LENGTH := 1300
SCAN_BALANCE    := 0.10
SCAN_LOCKUP_UM  := 5.0

# The routed netlists that sign-off writes, with their layouts; placed ones
# on request
CHECK_NETLIST_STAGE ?= final
ifeq ($(CHECK_NETLIST_STAGE),final)
SCAN_LANE_NETLIST := $(CHECK_LANE_NETLIST)
SCAN_TOP_NETLIST  := $(CHECK_TOP_NETLIST)
SCAN_LANE_DEF     := $(CHECK_LANE_TREE)
SCAN_TOP_DEF      := $(CHECK_TOP_TREE)
else
SCAN_LANE_NETLIST := $(SCAN_DIR)/orr_lane_placed.v
SCAN_TOP_NETLIST  := $(SCAN_DIR)/orr_top_placed.v
SCAN_LANE_DEF     := $(CHECK_LANE_DEF)
SCAN_TOP_DEF      := $(CHECK_TOP_DEF)
endif

# $(call netlist_from_def,DEF,LEFS,NETLIST)
netlist_from_def = mkdir -p $(dir $(3)) && \
    { printf 'read_lef %s\n' $(2); printf 'read_def %s\nwrite_verilog %s\n' $(1) $(3); } > $(3).tcl && \
    $(OPENROAD) -no_init -exit $(3).tcl > $(3).log 2>&1

$(SCAN_DIR)/orr_lane_placed.v: $(CHECK_LANE_DEF)
	$(call netlist_from_def,$<,$(KIT_LEFS),$@)

$(SCAN_DIR)/orr_top_placed.v: $(CHECK_TOP_DEF) $(CHECK_LANE_LEF)
	$(call netlist_from_def,$<,$(KIT_LEFS) $(CHECK_LANE_LEF) $(CHECK_SRAM_LEF),$@)

# Cell models from the Liberty functions of every cell that the netlists
# use, the lockup latch included
$(SCAN_DIR)/lane_cells.v: tests/scan/cell_models.py $(SCAN_LANE_NETLIST)
	$(call require_files,$(SCAN_LIBS))
	$(PYTHON) tests/scan/cell_models.py $(addprefix --lib ,$(SCAN_LIBS)) --netlist $(SCAN_LANE_NETLIST) --out $@

$(SCAN_DIR)/top_cells.v: tests/scan/cell_models.py $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)
	$(call require_files,$(SCAN_LIBS))
	$(PYTHON) tests/scan/cell_models.py $(addprefix --lib ,$(SCAN_LIBS)) \
	    --netlist $(SCAN_LANE_NETLIST) --netlist $(SCAN_TOP_NETLIST) --out $@

# $(call scan_run,NAME,FILES)
define scan_run
	rm -rf $(SCAN_DIR)/$(1)_obj
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module orr_$(1)_scan_tb --Mdir $(SCAN_DIR)/$(1)_obj -o sim $(2) \
	    > $(SCAN_DIR)/$(1)_build.log 2>&1 || { tail -20 $(SCAN_DIR)/$(1)_build.log; echo "$@: FAIL build"; exit 1; }
	$(SCAN_DIR)/$(1)_obj/sim > $(SCAN_DIR)/$(1)_sim.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/$(1)_sim.log; echo "$@: FAIL simulation exit"; exit 1; }
endef

# $(call scan_summary,NAME,NETLIST,MODULE,DEF,CHAINS,OWN,CLOCKS,EXTRA)
scan_summary = { $(PYTHON) tests/scan/scan_summary.py --log $(SCAN_DIR)/$(1)_sim.log --netlist $(2) --module $(3) \
    --def $(4) --chains $(5) --own $(6) --clocks $(7) --max-length $(SCAN_MAX_LENGTH) --balance $(SCAN_BALANCE) \
    --lockup-distance $(SCAN_LOCKUP_UM) $(8) > $(SCAN_DIR)/$(1)_summary.txt 2>&1; \
    status=$$?; cat $(SCAN_DIR)/$(1)_summary.txt; [ $$status -eq 0 ]; }

.PHONY: check-scan-lane

# The lane's two chains in the lane alone. Chain 0 passes from lane_clk
# into core_clk through its lockup latch.
check-scan-lane: $(SCAN_DIR)/lane_cells.v
	$(call require_tool,$(VERILATOR))
	$(call require_tool,$(PYTHON))
	$(call require_files,$(SCAN_LANE_NETLIST) $(SCAN_LANE_DEF) $(SCAN_TB) tests/scan/orr_lane_scan_tb.sv \
	    tests/scan/scan_summary.py)
	$(call scan_run,lane,$< $(SCAN_LANE_NETLIST) $(SCAN_TB) tests/scan/orr_lane_scan_tb.sv)
	@grep -h '^SCAN' $(SCAN_DIR)/lane_sim.log
	@$(call scan_summary,lane,$(SCAN_LANE_NETLIST),orr_lane,$(SCAN_LANE_DEF),2,0-1,lane_clk core_clk) \
	    || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# All 23 chains of the top: bits 0 to 15 through the eight lane netlists,
# two each, and the top's own seven on bits 16 to 22, the first of which
# passes from hclk into core_clk
check-scan: check-scan-lane $(SCAN_DIR)/top_cells.v
	$(call require_files,$(SCAN_TOP_NETLIST) $(SCAN_TOP_DEF) $(CHECK_SRAM_MODEL) tests/scan/orr_top_scan_tb.sv)
	$(call scan_run,top,$(SCAN_DIR)/top_cells.v $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(CHECK_SRAM_MODEL) \
	    $(SCAN_TB) tests/scan/orr_top_scan_tb.sv)
	@grep -h '^SCAN' $(SCAN_DIR)/top_sim.log
	@$(call scan_summary,top,$(SCAN_TOP_NETLIST),orr_top,$(SCAN_TOP_DEF),23,16-22,hclk core_clk,\
	    --block orr_lane --block-log $(SCAN_DIR)/lane_sim.log --block-chains 2) || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# ============================================================================
# Restart run on the routed netlists
# ============================================================================

RESTART_DIR          ?= $(CHECKS)/restart_netlist
RESTART_SEEDS        ?= 21 22 23
RESTART_COUNT        := 10
RESTART_LANE_NETLIST ?= $(LANE_BUILD)/final/orr_lane.v
RESTART_TOP_NETLIST  ?= $(TOP_BUILD)/final/orr_top.v
RESTART_BENCH        := tb/orr_tb.sv

# The top netlist holds orr_lane as a black box, so the lane netlist
# supplies it. Both are copied first, so that a rebuild during the run
# cannot mix two versions. Flops start from random values.
RESTART_NETLISTS = $(RESTART_DIR)/orr_lane.v $(RESTART_DIR)/orr_top.v

check-restart-netlist:
	$(call require_tool,$(VERILATOR))
	$(call require_tool,$(PYTHON))
	$(call require_files,$(RESTART_LANE_NETLIST) $(RESTART_TOP_NETLIST) $(CHECK_SRAM_MODEL) $(RESTART_BENCH) \
	    $(SCAN_LIBS) tests/scan/cell_models.py tests/restart/restart_summary.py)
	rm -rf $(RESTART_DIR) && mkdir -p $(RESTART_DIR)
	cp -p $(RESTART_LANE_NETLIST) $(RESTART_DIR)/orr_lane.v
	cp -p $(RESTART_TOP_NETLIST) $(RESTART_DIR)/orr_top.v
	for file in $(RESTART_NETLISTS); do \
	    echo "netlist $$(date -r $$file +%Y-%m-%d.%H:%M:%S) md5 $$(md5sum < $$file | cut -c1-12) $$(basename $$file)"; \
	done > $(RESTART_DIR)/netlists.txt
	$(PYTHON) tests/scan/cell_models.py $(addprefix --lib ,$(SCAN_LIBS)) $(addprefix --netlist ,$(RESTART_NETLISTS)) \
	    --out $(RESTART_DIR)/cells.v > $(RESTART_DIR)/cells.log 2>&1 \
	    || { cat $(RESTART_DIR)/cells.log; echo "$@: FAIL cell models"; exit 1; }
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module orr_tb --Mdir $(RESTART_DIR)/obj -o sim $(RESTART_DIR)/cells.v \
	    $(RESTART_NETLISTS) $(CHECK_SRAM_MODEL) $(RESTART_BENCH) \
	    > $(RESTART_DIR)/build.log 2>&1 || { tail -20 $(RESTART_DIR)/build.log; echo "$@: FAIL build"; exit 1; }
	@for seed in $(RESTART_SEEDS); do \
	    { $(RESTART_DIR)/obj/sim +test=restart +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
	        > $(RESTART_DIR)/seed_$$seed.log 2>&1; echo $$? > $(RESTART_DIR)/seed_$$seed.exit; } & \
	done; wait
	@cat $(RESTART_DIR)/netlists.txt
	@failed=0; for seed in $(RESTART_SEEDS); do \
	    status=$$(cat $(RESTART_DIR)/seed_$$seed.exit 2>/dev/null); \
	    [ "$$status" = 0 ] || { echo "RESTART seed $$seed: FAIL simulation exit $$status"; failed=1; }; \
	    $(PYTHON) tests/restart/restart_summary.py --log $(RESTART_DIR)/seed_$$seed.log --seed $$seed \
	        --restarts $(RESTART_COUNT) || failed=1; \
	done; [ $$failed -eq 0 ] || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS $(words $(RESTART_SEEDS)) seeds of $(RESTART_COUNT) restarts"
