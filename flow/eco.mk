# ============================================================================
# eco.mk    Metal-only ECOs on the routed top of release 1.2
# ============================================================================

# Included by the root Makefile after flow/top/top.mk, flow/views.mk and
# flow/eco_function.mk, whose ECO, ECO_BUILD, ECO_TOP_RTL and ECO_RTL_STAMP
# it uses. The frozen design is built as always; ECO 1.2.1 reads its routed
# top and ECO 1.2.2 the routed top of ECO 1.2.1, and each changes only the
# wiring. make ECO=1.2.2 eco needs ECO 1.2.1's layout, which make eco builds.

ECO_ORFS    := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_ORFS)/results/asap7/orr_top/base
ECO_NETLIST := $(ECO_BUILD)/synth/orr_top.v
ECO_FINAL   := $(ECO_BUILD)/final/orr_top.def
ECO_SCRIPT  := flow/eco/route.tcl

ifeq ($(ECO),1.2.1)
ECO_MAPPING   := flow/eco/frz_mask.tcl
ECO_BASE      := $(TOP_BUILD)/final
ECO_CONFIG    := orr_top_eco
ECO_REGISTERS :=
else
ECO_MAPPING   := flow/eco/rearm.tcl
ECO_BASE      := $(BUILD)/eco/final
ECO_CONFIG    := orr_top_eco2
ECO_REGISTERS := u_snap.roll_phase* u_snap.rollback_busy*
endif

ECO_BASE_DEF := $(ECO_BASE)/orr_top.def

ORFS_ECO = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/top/config.mk WORK_HOME=$(ECO_ORFS) \
           PROJECT_DIR=$(PROJECT_DIR) TOP_BUILD=$(TOP_BUILD) LANE_BUILD=$(LANE_BUILD) LANE_VIEWS=$(TOP_LANE_VIEWS) \
           DONT_USE_CELLS='$(SYNTH_DONT_USE)' NUM_CORES=$(TOP_THREADS)

.PHONY: eco eco-synth eco-estimate eco-top eco-views

eco: eco-synth eco-top eco-views

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The reference of the ECO's equivalence and sign-off: the patched RTL
# synthesized as the top is, with the same ECO points kept
$(ECO_BUILD)/stamps/synth: $(ECO_RTL_STAMP) $(LANE_VIEWS) FORCE
	$(call write_stamp,$(ECO_TOP_RTL) $(TOP_SDC_FUNC) $(TOP_LANE_VIEWS)/orr_lane_SS.lib $(SYNTH_SCRIPT) \
	       tools/flow.mk flow/eco.mk,'$(TOP_SS_LIBS)' '$(SYNTH_DONT_USE)' '$(TOP_KEEP_NETS)')

$(ECO_NETLIST): NUM_CORES = $(TOP_THREADS)
$(ECO_NETLIST): SYNTH_KEEP_NETS = $(TOP_KEEP_NETS)
$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth
	rm -rf $(ECO_BUILD)/synth && mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,orr_top,$(TOP_SDC_FUNC),$(ECO_BUILD)/synth,$(TOP_SS_LIBS),$(ECO_TOP_RTL)) \
	    > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@grep -E '$(SYNTH_SUMMARY)' $(ECO_BUILD)/synth/synth.log || true
	@if grep -qE '$(SYNTH_SDC_FAILED)' $(ECO_BUILD)/synth/synth.log; then echo "eco-synth: a constraint failed"; exit 1; fi

eco-synth: $(ECO_NETLIST)

# ============================================================================
# Estimate before routing
# ============================================================================

# The mapping rewired in a session on the routed top, its changed nets
# estimated from placement and the rest from the routed top's parasitics.
# It fails under the repair margins of the top's flow in any group, or on a
# slew, capacitance or fanout limit. ECO_ESTIMATE_MAPPING and ECO_EVENT_NET
# give another mapping, such as an earlier one taken from the history.
ECO_ESTIMATE         := $(ECO_BUILD)/estimate
ECO_ESTIMATE_MAPPING ?= $(ECO_MAPPING)
ECO_EVENT_NET        ?= u_snap.clipped
ECO_BASE_SPEF        := $(ECO_BASE)/orr_top.spef
ECO_SS_LIBS           = $(call kit_libs,SS) $(TOP_SRAM_LIB) $(TOP_LANE_VIEWS)/orr_lane_SS.lib
ECO_FF_LIBS           = $(call kit_libs,FF) $(TOP_SRAM_LIB) $(TOP_LANE_VIEWS)/orr_lane_FF.lib
ECO_SETUP_MARGIN_PS  := $(shell sed -n 's/^export SETUP_SLACK_MARGIN *= *//p' flow/top/config.mk)
ECO_HOLD_MARGIN_PS   := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/top/config.mk)

# $(call eco_estimate_run,MAPPING,EVENT_NET,CHECK,CORNER,MODE,LIBS,MARGIN):
# one session, its report named after the mapping and the run
eco_estimate_name = $(ECO_ESTIMATE)/$(notdir $(1:.tcl=))_$(2)_$(3)_$(4)
eco_estimate_run = BASE_ODB=$(ECO_BASE)/orr_top.odb BASE_SPEF=$(ECO_BASE_SPEF) SDC_FILE=constraints/orr_top_$(5).sdc \
                   ECO_PLAN=$(ECO_ESTIMATE)/$(notdir $(1:.tcl=.plan)) \
                   LIB_FILES='$(6)' ECO_MAPPING=$(1) EVENT_NET=$(2) CHECK=$(3) CORNER=$(4) MODE=$(5) MARGIN_PS=$(7) \
                   GROUP_REGISTERS='$(ECO_REGISTERS)' ECO_THREADS=$(TOP_THREADS) OUT_FILE=$(call eco_estimate_name,$(1),$(3),$(4),$(5)).rst \
                   $(ROUTER_RUN) scripts/eco_estimate.tcl > $(call eco_estimate_name,$(1),$(3),$(4),$(5)).log 2>&1; \
                   status=$$?; cat $(call eco_estimate_name,$(1),$(3),$(4),$(5)).rst 2>/dev/null; echo; \
                   grep -E '^eco_estimate: ' $(call eco_estimate_name,$(1),$(3),$(4),$(5)).log || status=1; \
                   [ $$status -eq 0 ] || failed=1

# $(call eco_estimate,MAPPING,EVENT_NET): setup at SS against the setup
# repair margin and hold at FF against the hold repair margin, each in both
# modes. The first session writes the mapping's plan, which the others and
# the layout session read.
define eco_estimate
	$(call require_files,$(ECO_BASE)/orr_top.odb $(ECO_BASE_SPEF) $(1))
	@test -n "$(ECO_SETUP_MARGIN_PS)" -a -n "$(ECO_HOLD_MARGIN_PS)" \
	    || { echo "$@: FAIL no SETUP_SLACK_MARGIN or HOLD_SLACK_MARGIN in flow/top/config.mk"; exit 1; }
	mkdir -p $(ECO_ESTIMATE) && rm -f $(ECO_ESTIMATE)/$(notdir $(1:.tcl=.plan))
	failed=0; \
	$(call eco_estimate_run,$(1),$(2),setup,SS,func,$(ECO_SS_LIBS),$(ECO_SETUP_MARGIN_PS)); \
	$(call eco_estimate_run,$(1),$(2),setup,SS,shift,$(ECO_SS_LIBS),$(ECO_SETUP_MARGIN_PS)); \
	$(call eco_estimate_run,$(1),$(2),hold,FF,func,$(ECO_FF_LIBS),$(ECO_HOLD_MARGIN_PS)); \
	$(call eco_estimate_run,$(1),$(2),hold,FF,shift,$(ECO_FF_LIBS),$(ECO_HOLD_MARGIN_PS)); \
	exit $$failed
endef

# The layout stage below needs this mark, which only a passing estimate of
# the mapping writes
$(ECO_ESTIMATE)/$(notdir $(ECO_MAPPING:.tcl=.pass)): NUM_CORES = $(TOP_THREADS)
$(ECO_ESTIMATE)/$(notdir $(ECO_MAPPING:.tcl=.pass)): $(ECO_BASE_DEF) $(ECO_MAPPING) scripts/eco_estimate.tcl flow/eco.mk
	$(call eco_estimate,$(ECO_MAPPING),u_snap.clipped)
	touch $@

eco-estimate: NUM_CORES = $(TOP_THREADS)
eco-estimate:
	$(call eco_estimate,$(ECO_ESTIMATE_MAPPING),$(ECO_EVENT_NET))

# ============================================================================
# Metal-only change
# ============================================================================

$(ECO_BUILD)/stamps/route: $(ECO_BASE_DEF) FORCE
	$(call write_stamp,$(ECO_BASE)/orr_top.odb $(ECO_BASE)/orr_top.sdc $(ECO_BASE_SPEF) $(ECO_SCRIPT) $(ECO_MAPPING) \
	       $(TOP_ROUTE_FLOW) $(TOP_SDC_FUNC) $(wildcard $(LANE_BUILD)/final/orr_lane.gds) flow/top/image.tcl \
	       flow/eco.mk tools/flow.mk)

# The spares are rewired on the routed database and the changed nets
# routed again, then the flow's final report and GDS merge run on the result
# as they do on the top
$(ECO_FINAL): NUM_CORES = $(TOP_THREADS)
$(ECO_FINAL): $(ECO_BUILD)/stamps/route $(ECO_ESTIMATE)/$(notdir $(ECO_MAPPING:.tcl=.pass))
	rm -rf $(ECO_ORFS) $(ECO_BUILD)/route $(ECO_BUILD)/final && mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/route $(ECO_BUILD)/final
	BASE_ODB=$(ECO_BASE)/orr_top.odb BASE_SPEF=$(ECO_BASE_SPEF) ECO_MAPPING=$(ECO_MAPPING) \
	    ECO_PLAN=$(ECO_ESTIMATE)/$(notdir $(ECO_MAPPING:.tcl=.plan)) \
	    ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_NETS=$(ECO_BUILD)/route/changed_nets.txt \
	    ECO_REPORTS=$(ECO_BUILD)/route ECO_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 SDC_FILE=$(TOP_SDC_FUNC) \
	    LIB_FILES='$(ECO_SS_LIBS)' \
	    $(ROUTER_RUN) $(ECO_SCRIPT) > $(ECO_BUILD)/route/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/route/eco.log; exit 1; }
	grep -E 'FLW-09(59|60|67|68|69)|Number of violations' $(ECO_BUILD)/route/eco.log | tail -80
	cp $(ECO_BASE)/orr_top.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/orr_top.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds > $(ECO_BUILD)/final/final.log 2>&1 || { tail -30 $(ECO_BUILD)/final/final.log; exit 1; }
	cd $(ECO_RESULTS) && cp 6_final.odb 6_final.v 6_final.spef 6_final.gds 6_final.sdc $(ECO_BUILD)/final/
	cd $(ECO_BUILD)/final && for file in 6_final.*; do mv $$file orr_top.$${file#6_final.}; done
	cp $(ECO_RESULTS)/6_final.def $@
	$(call top_clocks,$(ECO_BUILD)/final,$(ECO_BUILD)/final/orr_top.odb,$(TOP_SDC_FUNC),placement,$(ECO_BUILD)/final/orr_top.spef)
	cd $(ECO_BUILD)/final && PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=orr_top.def IMAGE_WIDTH=900 \
	    IMAGE_LEFS='$(TOP_LANE_LEF) $(TOP_SRAM_LEF)' IMAGE_PNG=orr_top.png \
	    $(OPENROAD_IMAGE) $(PROJECT_DIR)/flow/top/image.tcl > image.log 2>&1

eco-top: $(ECO_FINAL)

# ============================================================================
# Views
# ============================================================================

# The hand-off views of the changed top, written as the top's are
eco-views: $(ECO_FINAL)
	$(MAKE) --no-print-directory views-top VIEWS=$(ECO_BUILD)/views VIEWS_TOP_FINAL=$(ECO_BUILD)/final

# ============================================================================
# Project checks on the changed top
# ============================================================================

# The checks of the release, on the patched RTL, the ECO's layout and its
# sign-off results. The mask's paths there must meet timing; the margin
# that the release kept for them is spent. The mask and clip-stage flops
# are those that ECO 1.2.1 took.
ECO_CHECKS := $(BUILD)/checks_$(ECO_CONFIG:orr_top_%=%)
ECO_FLOPS  := $(BUILD)/eco/route/flops.txt

.PHONY: eco-checks

eco-checks: eco-rtl
	$(MAKE) --no-print-directory -k checks CHECKS=$(ECO_CHECKS) CHECK_TOP_RTL='$(ECO_TOP_RTL)' \
	    CHECK_TOP_DEF=$(ECO_FINAL) CHECK_TOP_FINAL=$(SIGNOFF_OUT)/$(ECO_CONFIG) \
	    RESTART_TOP_NETLIST=$(ECO_BUILD)/final/orr_top.v MASK_MARGIN_PS=0 MASK_REGISTERS='$(ECO_REGISTERS)' \
	    MASK_FLOPS='$(shell sed -n 's/^mask_flops //p' $(ECO_FLOPS) 2>/dev/null)' \
	    CLIP_FLOPS='$(shell sed -n 's/^clip_flops //p' $(ECO_FLOPS) 2>/dev/null)'

# ============================================================================
# Changed nets
# ============================================================================

# The list of the nets that the change rerouted and their layers, for the
# run record: make eco-nets-record RUN=E2
.PHONY: eco-nets-record

eco-nets-record: $(ECO_FINAL)
	@test -n "$(RUN)" || { echo "$@: FAIL give RUN, for example RUN=E2"; exit 1; }
	$(PYTHON) scripts/eco_nets.py --nets $(ECO_BUILD)/route/changed_nets.txt --def $(ECO_FINAL) \
	    --run $(RUN) --out runs/eco/orr_top_$(RUN)_nets.rst
