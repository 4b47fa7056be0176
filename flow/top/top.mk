# ============================================================================
# top.mk    orr_top from synthesis to the routed layout
# ============================================================================

# Included by the root Makefile after tools/flow.mk and the lane section,
# whose kit_libs, write_stamp, write_def and LANE_BUILD it uses.

TOP_BUILD      := $(BUILD)/top
TOP_ORFS_WORK  := $(TOP_BUILD)/orfs
TOP_RESULTS    := $(TOP_ORFS_WORK)/results/asap7/orr_top/base
TOP_THREADS    := 4

TOP_RTL        := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*_pkg.sv)) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
TOP_SDC_FUNC   := constraints/orr_top_func.sdc
TOP_SDC_SHIFT  := constraints/orr_top_shift.sdc
TOP_NETLIST    := $(TOP_BUILD)/synth/orr_top.v

# The lanes are hardened: the top reads their abstract, never their RTL
TOP_LANE_VIEWS ?= $(LANE_BUILD)/abstract
TOP_LANE_LEF   := $(TOP_LANE_VIEWS)/orr_lane.lef
TOP_SRAM_LEF   := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TOP_SRAM_LIB   := $(LIB_DIR)/fakeram7_64x256.lib
TOP_SS_LIBS     = $(call kit_libs,SS) $(TOP_SRAM_LIB) $(TOP_LANE_VIEWS)/orr_lane_SS.lib

TOP_FLOW       := flow/top/config.mk flow/top/parasitics.tcl tools/estimates.tcl flow/top/pins.tcl flow/top/macros.tcl flow/top/pdn.tcl \
                  flow/top/place.tcl flow/top/post_place.tcl flow/top/post_floorplan.tcl \
                  flow/common/scan_swap.tcl flow/common/spare_cells.tcl flow/common/scan_stitch.tcl scripts/floorplan_top.py \
                  scripts/top_check_floorplan.py
ORFS_TOP        = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/top/config.mk WORK_HOME=$(TOP_ORFS_WORK) \
                  PROJECT_DIR=$(PROJECT_DIR) TOP_BUILD=$(TOP_BUILD) LANE_BUILD=$(LANE_BUILD) LANE_VIEWS=$(TOP_LANE_VIEWS) \
                  DONT_USE_CELLS='$(SYNTH_DONT_USE)' NUM_CORES=$(TOP_THREADS)
top_keep        = $(foreach file,$(1),-o $(TOP_RESULTS)/$(file))

.PHONY: synth-top floorplan-top place-top check-floorplan-top early-top cts-top grt-top route-top ir-top

# ============================================================================
# Top: synthesis
# ============================================================================

$(TOP_BUILD)/stamps/synth: $(LANE_VIEWS) FORCE
	$(call write_stamp,$(TOP_RTL) $(TOP_SDC_FUNC) $(TOP_LANE_VIEWS)/orr_lane_SS.lib $(SYNTH_SCRIPT) \
	       tools/flow.mk flow/top/top.mk,'$(TOP_SS_LIBS)' '$(SYNTH_DONT_USE)')

$(TOP_NETLIST): NUM_CORES = $(TOP_THREADS)
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	rm -rf $(TOP_BUILD)/synth && mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,orr_top,$(TOP_SDC_FUNC),$(TOP_BUILD)/synth,$(TOP_SS_LIBS),$(TOP_RTL)) \
	    > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|SDC-00[0-9]' $(TOP_BUILD)/synth/synth.log || true
	@if grep -q 'SDC-002' $(TOP_BUILD)/synth/synth.log; then echo "synth-top: a constraint failed"; exit 1; fi

synth-top: $(TOP_NETLIST)

# ============================================================================
# Top: floorplan
# ============================================================================

$(TOP_BUILD)/stamps/floorplan: $(TOP_NETLIST) FORCE
	$(call write_stamp,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_LANE_LEF) $(TOP_FLOW) tools/flow.mk,'$(SYNTH_DONT_USE)')

$(TOP_BUILD)/floorplan/orr_top.def: $(TOP_BUILD)/stamps/floorplan
	rm -rf $(TOP_BUILD)/floorplan $(TOP_ORFS_WORK) && mkdir -p $(TOP_BUILD)/floorplan $(TOP_RESULTS)
	$(PYTHON) scripts/floorplan_top.py --lane-lef $(TOP_LANE_LEF) --sram-lef $(TOP_SRAM_LEF) \
	    $(foreach vt,$(VT_TAGS),--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --netlist $(TOP_NETLIST) --out $(TOP_BUILD)/floorplan
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC_FUNC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) $(call top_keep,1_2_yosys.v 1_2_yosys.sdc) floorplan
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$@)

floorplan-top: $(TOP_BUILD)/floorplan/orr_top.def

# ============================================================================
# Top: placement
# ============================================================================

TOP_PLACED := $(TOP_BUILD)/place/orr_top.def

$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/floorplan/orr_top.def FORCE
	$(call write_stamp,$(TOP_BUILD)/floorplan/orr_top.def $(TOP_FLOW) flow/top/timing.tcl flow/top/image.tcl \
	       $(TOP_LANE_VIEWS)/orr_lane_SS.lib $(TOP_LANE_VIEWS)/orr_lane_FF.lib tools/flow.mk)

# Global and detailed placement, then setup repair on the placement, so that
# the placed slack shows the paths and not the unsized wire buffers. Slow-corner
# timing with the lane's view, and a picture, which OpenROAD draws from the DEF.
TOP_PLACE_STEPS := 1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_1_place_gp_skip_io.odb \
                   3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc

$(TOP_PLACED): NUM_CORES = $(TOP_THREADS)
$(TOP_PLACED): $(TOP_BUILD)/stamps/place
	rm -rf $(TOP_BUILD)/place $(TOP_RESULTS)/3_* && mkdir -p $(TOP_BUILD)/place
	$(ORFS_TOP) $(call top_keep,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc) place
	$(ORFS_TOP) $(call top_keep,$(TOP_PLACE_STEPS)) place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place/
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$@.tmp) && mv $@.tmp.log $@.log && mv $@.tmp $@
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb SDC_FILE=$(TOP_RESULTS)/3_place.sdc LIB_FILES='$(TOP_SS_LIBS)' \
	    RC_FILE=$(PLATFORM_DIR)/setRC.tcl $(ROUTER_RUN) flow/top/timing.tcl > $(TOP_BUILD)/place/timing.log 2>&1
	grep -E '^(worst slack|tns|own cells)' $(TOP_BUILD)/place/timing.log
	$(call top_check_floorplan,$@) > $(TOP_BUILD)/place/check_floorplan.log || true
	grep -E '^FAIL|failed$$' $(TOP_BUILD)/place/check_floorplan.log
	cd $(TOP_BUILD)/place && PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=orr_top.def IMAGE_WIDTH=1200 \
	    IMAGE_LEFS='$(TOP_LANE_LEF) $(TOP_SRAM_LEF)' IMAGE_PNG=orr_top.png \
	    $(OPENROAD_IMAGE) $(PROJECT_DIR)/flow/top/image.tcl > image.log 2>&1

place-top: $(TOP_PLACED)

# Floorplan targets on the placed top (utilization, keep-outs, pin sides,
# macro orientation, chains, layers). The placement stage prints the result
# and goes on; this target fails on any miss.
top_check_floorplan = $(PYTHON) scripts/top_check_floorplan.py --def $(1) \
                      --floorplan $(TOP_BUILD)/floorplan/floorplan_top.json --config flow/top/config.mk \
                      --lef $(TOP_SRAM_LEF) $(foreach vt,$(VT_TAGS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      --chain-count 7 --chain-first-bit 16 --chain-clocks hclk core_clk

check-floorplan-top: $(TOP_PLACED)
	$(call top_check_floorplan,$<)

# Constraints against the locked limits, on the placed layout
early-top: $(TOP_PLACED)
	signoff run signoff/orr_top.toml --early $< --out $(BUILD)/signoff/top_early

# ============================================================================
# Top: clock tree
# ============================================================================

TOP_CTS      := $(TOP_BUILD)/cts/orr_top.def
TOP_CTS_FLOW := flow/top/cts.mk flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/repair_modes.tcl \
                flow/top/report_clocks.tcl $(TOP_SDC_SHIFT)

# $(call top_clocks,FOLDER,ODB,SDC,PARASITICS,SPEF): clock and slack figures
# of one stage, one session for each corner
top_corner_libs = $(call kit_libs,$(1)) $(TOP_SRAM_LIB) $(TOP_LANE_VIEWS)/orr_lane_$(1).lib
top_clock_corner = STAGE_ODB=$(2) SDC_FILE=$(3) PARASITICS=$(4) SPEF_FILE=$(5) CORNER=$(6) REPORT_DIR=$(1) \
                   LIB_FILES='$(call top_corner_libs,$(6))' RC_FILE=$(PROJECT_DIR)/flow/top/parasitics.tcl \
                   PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER_RUN) flow/top/report_clocks.tcl > $(1)/clocks_$(6).log 2>&1 \
                   || { tail -20 $(1)/clocks_$(6).log; exit 1; }
define top_clocks
	$(call top_clock_corner,$(1),$(2),$(3),$(4),$(5),SS)
	$(call top_clock_corner,$(1),$(2),$(3),$(4),$(5),FF)
	cat $(1)/figures_SS.txt $(1)/figures_FF.txt
endef

$(TOP_BUILD)/stamps/cts: $(TOP_PLACED) FORCE
	$(call write_stamp,$(TOP_PLACED) $(TOP_BUILD)/place/3_place.sdc $(TOP_FLOW) $(TOP_CTS_FLOW) $(TOP_LANE_LEF) \
	       $(foreach corner,SS FF,$(TOP_LANE_VIEWS)/orr_lane_$(corner).lib) $(TOP_SDC_FUNC) tools/flow.mk)

# The trunk, the partition tree and the register trees, the constraints read
# again on them, setup and hold repair at both corners and detailed placement
$(TOP_CTS): NUM_CORES = $(TOP_THREADS)
$(TOP_CTS): $(TOP_BUILD)/stamps/cts
	rm -rf $(TOP_BUILD)/cts $(TOP_RESULTS)/4_* && mkdir -p $(TOP_BUILD)/cts
	cp $(TOP_BUILD)/place/3_place.odb $(TOP_BUILD)/place/3_place.sdc $(TOP_RESULTS)/
	$(ORFS_TOP) $(call top_keep,$(TOP_PLACE_STEPS)) $(TOP_RESULTS)/4_cts.sdc \
	    > $(TOP_BUILD)/cts/cts.log 2>&1 || { tail -30 $(TOP_BUILD)/cts/cts.log; exit 1; }
	cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_BUILD)/cts/orr_top.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts/orr_top.sdc
	$(call write_def,$(TOP_BUILD)/cts/orr_top.odb,$@.tmp) && mv $@.tmp.log $@.log && mv $@.tmp $@
	$(call top_clocks,$(TOP_BUILD)/cts,$(TOP_BUILD)/cts/orr_top.odb,$(TOP_SDC_FUNC),placement,)

cts-top: $(TOP_CTS)

# ============================================================================
# Top: supply bumps and static drop
# ============================================================================

# Bumps alternate VDD and VSS on one pitch. The drop is estimated on the
# placed grid with a power budget for each lane, SRAM and the top's own cells.
TOP_BUMP_PITCH ?= 30
TOP_LANE_MW    ?= 10
TOP_SRAM_MW    ?= 5
TOP_OWN_MW     ?= 20

ir-top: NUM_CORES = $(TOP_THREADS)
ir-top: $(TOP_PLACED)
	rm -rf $(TOP_BUILD)/ir && mkdir -p $(TOP_BUILD)/ir
	$(PYTHON) scripts/top_bumps.py --def $(TOP_PLACED) --pitch $(TOP_BUMP_PITCH) --out $(TOP_BUILD)/ir
	PLACED_ODB=$(TOP_BUILD)/place/3_place.odb SDC_FILE=$(TOP_SDC_FUNC) \
	    LIB_FILES='$(call kit_libs,TT) $(TOP_SRAM_LIB) $(TOP_LANE_VIEWS)/orr_lane_TT.lib' RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	    LANE_MW=$(TOP_LANE_MW) SRAM_MW=$(TOP_SRAM_MW) TOP_MW=$(TOP_OWN_MW) BUMP_DIR=$(TOP_BUILD)/ir \
	    $(ROUTER_RUN) flow/top/ir.tcl > $(TOP_BUILD)/ir/ir.log 2>&1
	grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(TOP_BUILD)/ir/ir.log

# ============================================================================
# Top: global route
# ============================================================================

TOP_GRT        := $(TOP_BUILD)/grt/orr_top.def
TOP_ROUTE_FLOW := flow/top/route.mk flow/top/pre_grt.tcl flow/common/cure_classes.tcl flow/top/pre_final.tcl \
                  tools/routed_repair.tcl tools/noise_cures.tcl
TOP_CTS_STEPS  := $(TOP_PLACE_STEPS) 4_1_cts.odb 4_cts.odb 4_cts.sdc

$(TOP_BUILD)/stamps/grt: $(TOP_CTS) FORCE
	$(call write_stamp,$(TOP_CTS) $(TOP_BUILD)/cts/orr_top.sdc $(TOP_FLOW) $(TOP_CTS_FLOW) $(TOP_ROUTE_FLOW) \
	       tools/flow.mk)

# Global route with repair on its parasitics. Judge settings here: the
# congestion report and the slack at both corners come from the guides.
$(TOP_GRT): NUM_CORES = $(TOP_THREADS)
$(TOP_GRT): $(TOP_BUILD)/stamps/grt
	rm -rf $(TOP_BUILD)/grt $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* && mkdir -p $(TOP_BUILD)/grt
	cp $(TOP_BUILD)/cts/orr_top.odb $(TOP_RESULTS)/4_1_cts.odb
	cp $(TOP_BUILD)/cts/orr_top.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts/orr_top.sdc $(TOP_RESULTS)/4_cts.sdc
	$(ORFS_TOP) $(call top_keep,$(TOP_CTS_STEPS)) $(TOP_RESULTS)/5_1_grt.odb \
	    > $(TOP_BUILD)/grt/grt.log 2>&1 || { tail -30 $(TOP_BUILD)/grt/grt.log; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/grt/orr_top.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/grt/orr_top.sdc
	cp $(TOP_RESULTS)/route.guide $(TOP_BUILD)/grt/orr_top.guide
	cp $(TOP_ORFS_WORK)/reports/asap7/orr_top/base/congestion.rpt $(TOP_BUILD)/grt/ 2>/dev/null || true
	grep -E 'GRT-0096|GRT-0006|GRT-0211|Total +[0-9]' $(TOP_BUILD)/grt/grt.log | tail -12
	$(call write_def,$(TOP_BUILD)/grt/orr_top.odb,$@.tmp) && mv $@.tmp.log $@.log && mv $@.tmp $@
	$(call top_clocks,$(TOP_BUILD)/grt,$(TOP_BUILD)/grt/orr_top.odb,$(TOP_SDC_FUNC),global_routing,)

grt-top: $(TOP_GRT)

# ============================================================================
# Top: detailed route, fill and final views
# ============================================================================

TOP_FINAL := $(TOP_BUILD)/final/orr_top.def
TOP_GRT_STEPS := $(TOP_CTS_STEPS) 5_1_grt.odb 5_1_grt.sdc

$(TOP_BUILD)/stamps/route: $(TOP_GRT) FORCE
	$(call write_stamp,$(TOP_GRT) $(TOP_BUILD)/grt/orr_top.sdc $(TOP_ROUTE_FLOW) $(TOP_LANE_LEF) \
	       $(wildcard $(LANE_BUILD)/final/orr_lane.gds) flow/top/image.tcl tools/flow.mk)

# Detailed route and filler cells, then the final database, DEF, netlist
# and SPEF, the GDS merged with the lanes' GDS, slow and fast corner
# figures on the extracted SPEF, and a picture
$(TOP_FINAL): NUM_CORES = $(TOP_THREADS)
$(TOP_FINAL): $(TOP_BUILD)/stamps/route
	rm -rf $(TOP_BUILD)/route $(TOP_BUILD)/final $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* \
	    $(TOP_RESULTS)/6_* && mkdir -p $(TOP_BUILD)/route $(TOP_BUILD)/final
	cp $(TOP_BUILD)/grt/orr_top.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_BUILD)/grt/orr_top.sdc $(TOP_RESULTS)/5_1_grt.sdc
	cp $(TOP_BUILD)/grt/orr_top.guide $(TOP_RESULTS)/route.guide
	$(ORFS_TOP) $(call top_keep,$(TOP_GRT_STEPS)) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	    > $(TOP_BUILD)/route/route.log 2>&1 || { tail -30 $(TOP_BUILD)/route/route.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/route/orr_top.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/route/orr_top.sdc
	grep -E 'DRT-0199|Number of violations' $(TOP_BUILD)/route/route.log | tail -3
	$(ORFS_TOP) $(call top_keep,$(TOP_GRT_STEPS) 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc) \
	    $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc \
	    > $(TOP_BUILD)/final/final.log 2>&1 || { tail -30 $(TOP_BUILD)/final/final.log; exit 1; }
	cd $(TOP_RESULTS) && cp 6_final.odb 6_final.v 6_final.spef 6_final.gds 6_final.sdc $(TOP_BUILD)/final/
	cd $(TOP_BUILD)/final && for file in 6_final.*; do mv $$file orr_top.$${file#6_final.}; done
	cp $(TOP_RESULTS)/6_final.def $@
	$(call top_clocks,$(TOP_BUILD)/final,$(TOP_BUILD)/final/orr_top.odb,$(TOP_SDC_FUNC),placement,$(TOP_BUILD)/final/orr_top.spef)
	cd $(TOP_BUILD)/final && PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=orr_top.def IMAGE_WIDTH=900 \
	    IMAGE_LEFS='$(TOP_LANE_LEF) $(TOP_SRAM_LEF)' IMAGE_PNG=orr_top.png \
	    $(OPENROAD_IMAGE) $(PROJECT_DIR)/flow/top/image.tcl > image.log 2>&1

route-top: $(TOP_FINAL)
