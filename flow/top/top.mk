# ============================================================================
# top.mk    Synthesis, floorplan and placement of orr_top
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
TOP_NETLIST    := $(TOP_BUILD)/synth/orr_top.v

# The lanes are hardened: the top reads their abstract, never their RTL
TOP_LANE_VIEWS ?= $(LANE_BUILD)/abstract
TOP_LANE_LEF   := $(TOP_LANE_VIEWS)/orr_lane.lef
TOP_SRAM_LEF   := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TOP_SRAM_LIB   := $(LIB_DIR)/fakeram7_64x256.lib
TOP_SS_LIBS     = $(call kit_libs,SS) $(TOP_SRAM_LIB) $(TOP_LANE_VIEWS)/orr_lane_SS.lib

TOP_FLOW       := flow/top/config.mk flow/top/pins.tcl flow/top/macros.tcl flow/top/pdn.tcl \
                  flow/top/place.tcl flow/top/post_place.tcl flow/top/post_floorplan.tcl \
                  flow/common/scan_swap.tcl flow/common/scan_stitch.tcl scripts/floorplan_top.py \
                  scripts/top_check_floorplan.py
ORFS_TOP        = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/top/config.mk WORK_HOME=$(TOP_ORFS_WORK) \
                  PROJECT_DIR=$(PROJECT_DIR) TOP_BUILD=$(TOP_BUILD) LANE_VIEWS=$(TOP_LANE_VIEWS) \
                  DONT_USE_CELLS='$(SYNTH_DONT_USE)' NUM_CORES=$(TOP_THREADS)
top_keep        = $(foreach file,$(1),-o $(TOP_RESULTS)/$(file))

.PHONY: synth-top floorplan-top place-top ir-top

# ============================================================================
# Top: synthesis
# ============================================================================

$(TOP_BUILD)/stamps/synth: FORCE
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
	       $(TOP_LANE_VIEWS)/orr_lane_SS.lib tools/flow.mk)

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
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$@.tmp) && mv $@.tmp.log $@.log && mv $@.tmp $@
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb SDC_FILE=$(TOP_RESULTS)/3_place.sdc LIB_FILES='$(TOP_SS_LIBS)' \
	    RC_FILE=$(PLATFORM_DIR)/setRC.tcl $(ROUTER_RUN) flow/top/timing.tcl > $(TOP_BUILD)/place/timing.log 2>&1
	grep -E '^(worst slack|tns|own cells)' $(TOP_BUILD)/place/timing.log
	$(PYTHON) scripts/top_check_floorplan.py --def $@ --floorplan $(TOP_BUILD)/floorplan/floorplan_top.json \
	    --config flow/top/config.mk --lef $(TOP_SRAM_LEF) \
	    $(foreach vt,$(VT_TAGS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    > $(TOP_BUILD)/place/check_floorplan.log || { cat $(TOP_BUILD)/place/check_floorplan.log; rm -f $@; exit 1; }
	tail -1 $(TOP_BUILD)/place/check_floorplan.log
	cd $(TOP_BUILD)/place && PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=orr_top.def IMAGE_WIDTH=1200 \
	    IMAGE_LEFS='$(TOP_LANE_LEF) $(TOP_SRAM_LEF)' IMAGE_PNG=orr_top.png \
	    $(OPENROAD_IMAGE) $(PROJECT_DIR)/flow/top/image.tcl > image.log 2>&1

place-top: $(TOP_PLACED)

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
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb SDC_FILE=$(TOP_RESULTS)/3_place.sdc \
	    LIB_FILES='$(call kit_libs,TT) $(TOP_SRAM_LIB) $(TOP_LANE_VIEWS)/orr_lane_TT.lib' RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	    LANE_MW=$(TOP_LANE_MW) SRAM_MW=$(TOP_SRAM_MW) TOP_MW=$(TOP_OWN_MW) BUMP_DIR=$(TOP_BUILD)/ir \
	    $(ROUTER_RUN) flow/top/ir.tcl > $(TOP_BUILD)/ir/ir.log 2>&1
	grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(TOP_BUILD)/ir/ir.log
