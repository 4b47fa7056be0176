# ============================================================================
# Makefile    Build of the ORR partitions and their views
# ============================================================================

include tools/flow.mk

PROJECT_DIR := $(CURDIR)
BUILD       := $(PROJECT_DIR)/build
LANE_BUILD  := $(BUILD)/lane

.PHONY: all lane synth-lane floorplan-lane gplace-lane place-lane cts-lane route-lane abstract-lane \
        grt-lane eco-lane final-lane early-lane ci ci-lane top signoff clean-lane FORCE
.DELETE_ON_ERROR:

all: lane top

# ============================================================================
# Kit
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := R L SL

# Liberty files of one corner (SS, TT or FF) for every threshold flavour
kit_libs = $(foreach vt,$(VT_TAGS), \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hashes of a stage's inputs and settings. It is rewritten
# only when they change, so a stage reruns on new content and never on a
# newer date alone.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# ============================================================================
# Lane: synthesis
# ============================================================================

# The RTL file list is the one that sign-off reads
design_files    = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
LANE_RTL       := $(call design_files,designs/orr_lane.json)
LANE_SDC_FUNC  := constraints/orr_lane_func.sdc
LANE_SDC_SHIFT := constraints/orr_lane_shift.sdc
LANE_SS_LIBS   := $(call kit_libs,SS)
LANE_NETLIST   := $(LANE_BUILD)/synth/orr_lane.v

$(LANE_BUILD)/stamps/synth: FORCE
	$(call write_stamp,$(LANE_RTL) $(LANE_SDC_FUNC) $(SYNTH_SCRIPT) tools/flow.mk,\
	       '$(LANE_SS_LIBS)' '$(SYNTH_DONT_USE)')

$(LANE_NETLIST): $(LANE_BUILD)/stamps/synth
	rm -rf $(LANE_BUILD)/synth && mkdir -p $(LANE_BUILD)/synth
	$(call synthesize,orr_lane,$(LANE_SDC_FUNC),$(LANE_BUILD)/synth,$(LANE_SS_LIBS),$(LANE_RTL)) \
	    > $(LANE_BUILD)/synth/synth.log 2>&1 || { tail -20 $(LANE_BUILD)/synth/synth.log; exit 1; }
	@grep -E '$(SYNTH_SUMMARY)' $(LANE_BUILD)/synth/synth.log || true
	@if grep -qE '$(SYNTH_SDC_FAILED)' $(LANE_BUILD)/synth/synth.log; then echo "synth-lane: a constraint failed"; exit 1; fi

synth-lane: $(LANE_NETLIST)

# ============================================================================
# Lane: floorplan, placement
# ============================================================================

LANE_ORFS_WORK := $(LANE_BUILD)/orfs
LANE_RESULTS   := $(LANE_ORFS_WORK)/results/asap7/orr_lane/base
LANE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
LANE_FLOW      := flow/lane/config.mk flow/lane/pins.tcl flow/lane/pdn.tcl flow/lane/parasitics.tcl tools/estimates.tcl \
                  flow/lane/post_floorplan.tcl flow/lane/post_global_place.tcl \
                  flow/common/scan_swap.tcl flow/common/spare_cells.tcl flow/common/scan_stitch.tcl
ORFS_LANE       = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/lane/config.mk \
                  WORK_HOME=$(LANE_ORFS_WORK) PROJECT_DIR=$(PROJECT_DIR) LANE_BUILD=$(LANE_BUILD) \
                  DONT_USE_CELLS='$(LANE_DONT_USE)'
keep_results    = $(foreach file,$(1),-o $(LANE_RESULTS)/$(file))

# $(call report_clocks,FOLDER,PARASITICS): clock and timing figures of
# FOLDER/orr_lane.odb, one session for each corner
report_clock_corner = STAGE_ODB=$(1)/orr_lane.odb REPORT_DIR=$(1) CORNER=$(3) PARASITICS=$(2) \
                      SDC_FILES='$(LANE_SDC_FUNC)' LIB_FILES='$(call kit_libs,$(3))' PLATFORM_DIR=$(PLATFORM_DIR) \
                      $(ROUTER_RUN) flow/lane/report_clocks.tcl > $(1)/clocks_$(3).log 2>&1 \
                      || { tail -20 $(1)/clocks_$(3).log; exit 1; }
define report_clocks
	$(call report_clock_corner,$(1),$(2),SS)
	$(call report_clock_corner,$(1),$(2),FF)
	cat $(1)/figures_SS.txt $(1)/figures_FF.txt
endef

# $(call save_image,FOLDER): FOLDER/orr_lane.png from FOLDER/orr_lane.def
define save_image
	cd $(1) && printf 'read_lef %s\n' $(KIT_LEFS) > image.tcl && \
	    printf 'read_def orr_lane.def\nsave_image -resolution 0.1 orr_lane.png\n' >> image.tcl && \
	    $(OPENROAD_IMAGE) image.tcl > image.log 2>&1
endef

# $(call write_def,ODB,DEF)
write_def = printf 'read_db %s\nwrite_def %s\n' $(1) $(2) > $(2).tcl && $(ROUTER_RUN) $(2).tcl > $(2).log 2>&1

$(LANE_BUILD)/stamps/floorplan: $(LANE_NETLIST) FORCE
	$(call write_stamp,$(LANE_NETLIST) $(LANE_SDC_FUNC) $(LANE_FLOW) scripts/floorplan_lane.py \
	       scripts/liberty_areas.py tools/flow.mk,'$(LANE_DONT_USE)')

# Each stage keeps its database in its own folder and restores the databases
# of earlier stages into the flow's results, so that a stage whose inputs did
# not change is not run again after an earlier one was.
$(LANE_BUILD)/floorplan/orr_lane.def: $(LANE_BUILD)/stamps/floorplan
	rm -rf $(LANE_BUILD)/floorplan $(LANE_ORFS_WORK) && mkdir -p $(LANE_BUILD)/floorplan $(LANE_RESULTS)
	$(PYTHON) scripts/floorplan_lane.py --netlist $(LANE_NETLIST) $(addprefix --lib ,$(LANE_SS_LIBS)) \
	    --mk $(LANE_BUILD)/floorplan/floorplan.mk --json $(LANE_BUILD)/floorplan/floorplan.json
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC_FUNC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(ORFS_LANE) $(call keep_results,1_2_yosys.v 1_2_yosys.sdc) floorplan
	cp $(LANE_RESULTS)/2_floorplan.odb $(LANE_BUILD)/floorplan/orr_lane.odb
	cp $(LANE_RESULTS)/2_floorplan.sdc $(LANE_BUILD)/floorplan/orr_lane.sdc
	$(call write_def,$(LANE_BUILD)/floorplan/orr_lane.odb,$@)

floorplan-lane: $(LANE_BUILD)/floorplan/orr_lane.def

# Global placement with the scan chains stitched, the end of the CI flow
$(LANE_BUILD)/stamps/gplace: $(LANE_BUILD)/floorplan/orr_lane.def FORCE
	$(call write_stamp,$(LANE_BUILD)/floorplan/orr_lane.def $(LANE_BUILD)/floorplan/orr_lane.sdc \
	       $(LANE_FLOW) tools/flow.mk)

$(LANE_BUILD)/gplace/orr_lane.def: $(LANE_BUILD)/stamps/gplace
	rm -rf $(LANE_BUILD)/gplace $(LANE_RESULTS)/3_* && mkdir -p $(LANE_BUILD)/gplace $(LANE_RESULTS)
	cp $(LANE_BUILD)/floorplan/orr_lane.odb $(LANE_RESULTS)/2_floorplan.odb
	cp $(LANE_BUILD)/floorplan/orr_lane.sdc $(LANE_RESULTS)/2_floorplan.sdc
	$(ORFS_LANE) $(call keep_results,2_floorplan.odb 2_floorplan.sdc) $(LANE_RESULTS)/3_3_place_gp.odb
	cp $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_BUILD)/gplace/orr_lane.odb
	$(call write_def,$(LANE_BUILD)/gplace/orr_lane.odb,$@)

gplace-lane: $(LANE_BUILD)/gplace/orr_lane.def

LANE_PLACED := $(LANE_BUILD)/place/orr_lane.def

$(LANE_BUILD)/stamps/place: $(LANE_BUILD)/gplace/orr_lane.def FORCE
	$(call write_stamp,$(LANE_BUILD)/gplace/orr_lane.def $(LANE_BUILD)/floorplan/orr_lane.sdc \
	       $(LANE_SDC_FUNC) $(LANE_FLOW) flow/lane/report_place.tcl \
	       scripts/check_floorplan.py scripts/liberty_areas.py tools/flow.mk)

# Resizing and detailed placement, then the figures, the floorplan check and
# a picture
$(LANE_PLACED): $(LANE_BUILD)/stamps/place
	rm -rf $(LANE_BUILD)/place $(LANE_RESULTS)/3_4_* $(LANE_RESULTS)/3_5_* $(LANE_RESULTS)/3_place.* \
	    && mkdir -p $(LANE_BUILD)/place $(LANE_RESULTS)
	cp $(LANE_BUILD)/floorplan/orr_lane.odb $(LANE_RESULTS)/2_floorplan.odb
	cp $(LANE_BUILD)/floorplan/orr_lane.sdc $(LANE_RESULTS)/2_floorplan.sdc
	cp $(LANE_BUILD)/gplace/orr_lane.odb $(LANE_RESULTS)/3_3_place_gp.odb
	$(ORFS_LANE) $(call keep_results,2_floorplan.odb 2_floorplan.sdc 3_3_place_gp.odb) \
	    $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc
	cp $(LANE_RESULTS)/3_place.odb $(LANE_BUILD)/place/orr_lane.odb
	cp $(LANE_RESULTS)/3_place.sdc $(LANE_BUILD)/place/orr_lane.sdc
	$(call write_def,$(LANE_BUILD)/place/orr_lane.odb,$@.tmp) && mv $@.tmp.log $@.log && mv $@.tmp $@
	PLACED_ODB=$(LANE_BUILD)/place/orr_lane.odb REPORT_DIR=$(LANE_BUILD)/place SDC_FILES='$(LANE_SDC_FUNC)' \
	    LIB_FILES='$(LANE_SS_LIBS)' RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	    $(ROUTER_RUN) flow/lane/report_place.tcl > $(LANE_BUILD)/place/report.log 2>&1
	$(PYTHON) scripts/check_floorplan.py --def $@ --floorplan $(LANE_BUILD)/floorplan/floorplan.json \
	    --config flow/lane/config.mk --netlist-libs '$(LANE_SS_LIBS)' \
	    > $(LANE_BUILD)/place/check_floorplan.log || { cat $(LANE_BUILD)/place/check_floorplan.log; rm -f $@; exit 1; }
	cat $(LANE_BUILD)/place/check_floorplan.log $(LANE_BUILD)/place/figures.txt
	$(call save_image,$(LANE_BUILD)/place)

place-lane: $(LANE_PLACED)

# ============================================================================
# Lane: clock tree
# ============================================================================

LANE_CTS := $(LANE_BUILD)/cts/orr_lane.def

$(LANE_BUILD)/stamps/cts: $(LANE_PLACED) FORCE
	$(call write_stamp,$(LANE_PLACED) $(LANE_BUILD)/place/orr_lane.sdc $(LANE_FLOW) \
	       $(LANE_SDC_SHIFT) flow/lane/cts.mk flow/lane/pre_cts.tcl flow/lane/post_cts.tcl flow/lane/repair_setup.tcl \
	       flow/lane/report_clocks.tcl tools/flow.mk)

# The tree, the constraints read again on it, setup and hold repair and
# detailed placement, then clock and timing figures at SS and FF
$(LANE_CTS): $(LANE_BUILD)/stamps/cts
	rm -rf $(LANE_BUILD)/cts $(LANE_RESULTS)/4_* && mkdir -p $(LANE_BUILD)/cts $(LANE_RESULTS)
	cp $(LANE_BUILD)/place/orr_lane.odb $(LANE_RESULTS)/3_place.odb
	cp $(LANE_BUILD)/place/orr_lane.sdc $(LANE_RESULTS)/3_place.sdc
	$(ORFS_LANE) $(call keep_results,3_place.odb 3_place.sdc) $(LANE_RESULTS)/4_cts.sdc
	cp $(LANE_RESULTS)/4_1_cts.odb $(LANE_BUILD)/cts/orr_lane.odb
	cp $(LANE_RESULTS)/4_cts.sdc $(LANE_BUILD)/cts/orr_lane.sdc
	$(call write_def,$(LANE_BUILD)/cts/orr_lane.odb,$@.tmp) && mv $@.tmp.log $@.log && mv $@.tmp $@
	$(call report_clocks,$(LANE_BUILD)/cts,placement)

cts-lane: $(LANE_CTS)

# ============================================================================
# Lane: routing
# ============================================================================

LANE_GRT   := $(LANE_BUILD)/grt/orr_lane.def
LANE_FINAL := $(LANE_BUILD)/final/orr_lane.def
LANE_GDS   := $(LANE_BUILD)/final/orr_lane.gds

$(LANE_BUILD)/stamps/grt: $(LANE_CTS) FORCE
	$(call write_stamp,$(LANE_CTS) $(LANE_BUILD)/cts/orr_lane.sdc $(LANE_FLOW) $(LANE_SDC_SHIFT) flow/lane/cts.mk \
	       flow/lane/route.mk flow/lane/repair_setup.tcl flow/lane/pre_global_route.tcl flow/lane/report_clocks.tcl \
	       flow/common/cure_classes.tcl tools/noise_cures.tcl tools/flow.mk)

# Global route with repair on its wires, judged before the detailed route
$(LANE_GRT): $(LANE_BUILD)/stamps/grt
	rm -rf $(LANE_BUILD)/grt $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_* $(LANE_RESULTS)/route.guide \
	    && mkdir -p $(LANE_BUILD)/grt $(LANE_RESULTS)
	cp $(LANE_BUILD)/cts/orr_lane.odb $(LANE_RESULTS)/4_cts.odb
	cp $(LANE_BUILD)/cts/orr_lane.sdc $(LANE_RESULTS)/4_cts.sdc
	$(ORFS_LANE) $(call keep_results,4_cts.odb 4_cts.sdc) $(LANE_RESULTS)/5_1_grt.odb
	cp $(LANE_RESULTS)/5_1_grt.odb $(LANE_BUILD)/grt/orr_lane.odb
	cp $(LANE_RESULTS)/5_1_grt.sdc $(LANE_BUILD)/grt/orr_lane.sdc
	cp $(LANE_ORFS_WORK)/logs/asap7/orr_lane/base/5_1_grt.log $(LANE_BUILD)/grt/grt.log
	$(call write_def,$(LANE_BUILD)/grt/orr_lane.odb,$@.tmp) && mv $@.tmp.log $@.log && mv $@.tmp $@
	$(call report_clocks,$(LANE_BUILD)/grt,global_routing)

grt-lane: $(LANE_GRT)

$(LANE_BUILD)/stamps/route: $(LANE_GRT) FORCE
	$(call write_stamp,$(LANE_GRT) $(LANE_BUILD)/grt/orr_lane.sdc $(LANE_FLOW) flow/lane/cts.mk \
	       flow/lane/route.mk flow/lane/repair_setup.tcl tools/routed_repair.tcl tools/flow.mk)

LANE_ROUTED := $(LANE_BUILD)/route/orr_lane.odb

# Detailed route with the flow's repair on extracted wires, before fill
$(LANE_ROUTED): $(LANE_BUILD)/stamps/route
	rm -rf $(LANE_BUILD)/route $(LANE_RESULTS)/5_2_* $(LANE_RESULTS)/5_3_* \
	    $(LANE_RESULTS)/5_route.* $(LANE_RESULTS)/6_* && mkdir -p $(LANE_BUILD)/route
	cp $(LANE_BUILD)/grt/orr_lane.odb $(LANE_RESULTS)/5_1_grt.odb
	cp $(LANE_BUILD)/grt/orr_lane.sdc $(LANE_RESULTS)/5_1_grt.sdc
	$(ORFS_LANE) $(call keep_results,4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc) $(LANE_RESULTS)/5_2_route.odb
	cp $(LANE_ORFS_WORK)/reports/asap7/orr_lane/base/5_route_drc.rpt $(LANE_BUILD)/route/
	cp $(LANE_RESULTS)/5_2_route.odb $@

route-lane: $(LANE_ROUTED)

# ============================================================================
# Lane: timing ECO
# ============================================================================

# Repair on extracted wires again, with each corner's port budgets counted
# from the register that sign-off picks at that corner alone. The flow's own
# repair loads both corners at once and so counts from one register for both.
LANE_ECO         := $(LANE_BUILD)/eco
LANE_ECO_CORNERS := SS TT FF
LANE_ECO_SETUP   := 1
LANE_ECO_HOLD    := 5

$(LANE_BUILD)/stamps/eco: $(LANE_ROUTED) FORCE
	$(call write_stamp,$(LANE_ROUTED) $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT) flow/lane/eco.tcl flow/lane/eco_modes.tcl \
	       flow/lane/eco_reference.tcl flow/lane/parasitics.tcl tools/routed_repair.tcl tools/flow.mk,\
	       '$(LANE_ECO_CORNERS)' $(LANE_ECO_SETUP) $(LANE_ECO_HOLD))

LANE_ECO_ENV = PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS='$(LANE_DONT_USE)' \
               FUNC_SDC=$(PROJECT_DIR)/$(LANE_SDC_FUNC) SHIFT_SDC=$(PROJECT_DIR)/$(LANE_SDC_SHIFT) \
               REFERENCE_FILE=$(LANE_ECO)/references.txt ECO_CORNERS='$(LANE_ECO_CORNERS)' \
               $(foreach corner,$(LANE_ECO_CORNERS),LIB_FILES_$(corner)='$(call kit_libs,$(corner))')

$(LANE_ECO)/orr_lane.odb: $(LANE_BUILD)/stamps/eco
	rm -rf $(LANE_ECO) && mkdir -p $(LANE_ECO)
	for corner in $(LANE_ECO_CORNERS); do for mode in func shift; do \
	    $(LANE_ECO_ENV) ECO_INPUT=$(LANE_ROUTED) CORNER=$$corner MODE=$$mode \
	        $(ROUTER_RUN) flow/lane/eco_reference.tcl > $(LANE_ECO)/reference_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(LANE_ECO)/reference_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(LANE_ECO)/references.txt
	$(LANE_ECO_ENV) ECO_INPUT=$(LANE_ROUTED) ECO_OUTPUT=$@ REPORT_DIR=$(LANE_ECO) \
	    ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) ROUTED_SETUP_MARGIN=$(LANE_ECO_SETUP) ROUTED_HOLD_MARGIN=$(LANE_ECO_HOLD) \
	    $(ROUTER_RUN) flow/lane/eco.tcl > $(LANE_ECO)/eco.log 2>&1 || { tail -20 $(LANE_ECO)/eco.log; exit 1; }
	cat $(LANE_ECO)/figures.txt

eco-lane: $(LANE_ECO)/orr_lane.odb

# ============================================================================
# Lane: fill and final views
# ============================================================================

$(LANE_BUILD)/stamps/final: $(LANE_ECO)/orr_lane.odb FORCE
	$(call write_stamp,$(LANE_ECO)/orr_lane.odb $(LANE_BUILD)/grt/orr_lane.sdc $(LANE_FLOW) \
	       flow/lane/report_clocks.tcl tools/flow.mk)

# Filler cells, the final database, DEF and netlist, the GDS streamed with
# the platform's layer map, and the figures on extracted wires
$(LANE_FINAL): $(LANE_BUILD)/stamps/final
	rm -rf $(LANE_BUILD)/final $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.* $(LANE_RESULTS)/6_* \
	    && mkdir -p $(LANE_BUILD)/final
	cp $(LANE_ECO)/orr_lane.odb $(LANE_RESULTS)/5_2_route.odb
	cp $(LANE_BUILD)/grt/orr_lane.sdc $(LANE_RESULTS)/5_1_grt.sdc
	$(ORFS_LANE) $(call keep_results,4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb) \
	    $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.sdc $(LANE_RESULTS)/6_final.gds
	cp $(LANE_RESULTS)/6_final.odb $(LANE_BUILD)/final/orr_lane.odb
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_BUILD)/final/orr_lane.sdc
	cp $(LANE_RESULTS)/6_final.v $(LANE_BUILD)/final/orr_lane.v
	cp $(LANE_RESULTS)/6_final.gds $(LANE_GDS)
	$(call write_def,$(LANE_BUILD)/final/orr_lane.odb,$@.tmp) && mv $@.tmp.log $@.log && mv $@.tmp $@
	$(call report_clocks,$(LANE_BUILD)/final,extracted)
	$(call save_image,$(LANE_BUILD)/final)

final-lane: $(LANE_FINAL)

# ============================================================================
# Lane: abstract views
# ============================================================================

LANE_ABSTRACT := $(LANE_BUILD)/abstract
LANE_CORNERS  := SS TT FF

# The views are timed without the SDC's driving cells, which would count the
# slow library's buffer into every arc of each corner
$(LANE_BUILD)/stamps/abstract: $(LANE_FINAL) FORCE
	$(call write_stamp,$(LANE_FINAL) $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT) flow/lane/abstract.tcl \
	       scripts/merge_lane_views.py tools/flow.mk)

# Views of each mode in func/ and shift/, and the view that the top reads,
# with the arcs of both, in the folder itself
LANE_VIEWS := $(foreach corner,$(LANE_CORNERS),$(LANE_ABSTRACT)/orr_lane_$(corner).lib \
                $(LANE_ABSTRACT)/func/orr_lane_$(corner).lib $(LANE_ABSTRACT)/shift/orr_lane_$(corner).lib) \
              $(LANE_ABSTRACT)/orr_lane.lef

$(LANE_ABSTRACT)/func/orr_lane_views.sdc: $(LANE_BUILD)/stamps/abstract
	rm -rf $(LANE_ABSTRACT) && mkdir -p $(LANE_ABSTRACT)/func $(LANE_ABSTRACT)/shift
	grep -v '^set_driving_cell' $(LANE_SDC_FUNC) > $@
	grep -v '^set_driving_cell' $(LANE_SDC_SHIFT) > $(LANE_ABSTRACT)/shift/orr_lane_views.sdc

$(LANE_ABSTRACT)/shift/orr_lane_views.sdc: $(LANE_ABSTRACT)/func/orr_lane_views.sdc

# One session for each corner and mode
lane_view = STAGE_ODB=$(LANE_BUILD)/final/orr_lane.odb CORNER=$(1) SDC_FILES=$(2)/orr_lane_views.sdc \
            VIEW_NAME=$(3) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES='$(call kit_libs,$(1))' \
            RC_FILE=$(PLATFORM_DIR)/setRC.tcl OUTPUT_DIR=$(2) \
            $(ROUTER_RUN) flow/lane/abstract.tcl > $(2)/abstract_$(1).log 2>&1 \
            || { tail -20 $(2)/abstract_$(1).log; exit 1; }

$(LANE_ABSTRACT)/func/orr_lane_%.lib: $(LANE_ABSTRACT)/func/orr_lane_views.sdc
	$(call lane_view,$*,$(LANE_ABSTRACT)/func,orr_lane)

$(LANE_ABSTRACT)/shift/orr_lane_%.lib: $(LANE_ABSTRACT)/shift/orr_lane_views.sdc
	$(call lane_view,$*,$(LANE_ABSTRACT)/shift,orr_lane_shift)

$(LANE_ABSTRACT)/orr_lane_%.lib: $(LANE_ABSTRACT)/func/orr_lane_%.lib $(LANE_ABSTRACT)/shift/orr_lane_%.lib \
                                  scripts/merge_lane_views.py
	$(PYTHON) scripts/merge_lane_views.py --func $< --shift $(word 2,$^) --out $@

$(LANE_ABSTRACT)/orr_lane.lef: $(LANE_ABSTRACT)/func/orr_lane_SS.lib
	cp $(LANE_ABSTRACT)/func/orr_lane.lef $@

abstract-lane: $(LANE_VIEWS)

lane: final-lane abstract-lane

# ============================================================================
# Lane: continuous integration
# ============================================================================

LANE_CI := $(LANE_BUILD)/ci

# Constraints against the limits and the tap rule, on the CI placement
early-lane: $(LANE_BUILD)/gplace/orr_lane.def
	signoff run signoff/orr_lane.toml --early $< --out $(BUILD)/signoff/lane_early

ci-lane: $(LANE_BUILD)/gplace/orr_lane.def early-lane
	rm -rf $(LANE_CI) && mkdir -p $(LANE_CI)
	for sdc in $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT); do \
	    mode=$$(basename $$sdc .sdc); \
	    PLACED_ODB=$(LANE_BUILD)/gplace/orr_lane.odb MODE_SDC=$$sdc LIB_FILES='$(LANE_SS_LIBS)' \
	        RC_FILE=$(PLATFORM_DIR)/setRC.tcl NETLIST=$(LANE_CI)/orr_lane_gplace.v \
	        $(ROUTER_RUN) flow/common/ci_checks.tcl > $(LANE_CI)/$$mode.log 2>&1 \
	        || { grep '^ci:' $(LANE_CI)/$$mode.log; tail -20 $(LANE_CI)/$$mode.log; exit 1; }; \
	    grep '^ci:' $(LANE_CI)/$$mode.log; \
	    if grep -E '$(SDC_UNMATCHED)' $(LANE_CI)/$$mode.log; then \
	        echo "ci: FAIL  $$mode: a constraint matches nothing"; exit 1; fi; \
	done
	$(call prove_equal,orr_lane,$(LANE_CI)/equiv,$(LANE_CI)/orr_lane_gplace.v,$(LANE_BUILD)/synth/stages,\
	       lane_clk core_clk scan_clk,$(LANE_SS_LIBS),$(LANE_RTL))

ci: ci-lane

# ============================================================================
# Top
# ============================================================================

include flow/top/top.mk
include flow/checks.mk
include flow/survivors.mk
include flow/buffers.mk
include flow/gating.mk
include flow/ci.mk
include flow/bench.mk
include flow/views.mk
include flow/prove.mk

top: route-top

# ============================================================================
# Sign-off
# ============================================================================

# Sign-off of every level, lane first because the top reads its verdict,
# then the project's own checks and those of the top's surviving mutants,
# and last the proof that the RTL equals ECO 1.2.2's patched RTL. Every
# step runs, and the target fails at the end if any of them failed.
SIGNOFF_STEPS := "signoff run signoff/orr_lane.toml" "signoff run signoff/orr_top.toml" "$(MAKE) -k checks" \
                 "$(MAKE) survivor-checks" "$(MAKE) prove-eco-rtl"

signoff: all views
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; $$step || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: a step failed"; exit 1; fi

clean-lane:
	rm -rf $(LANE_BUILD)

FORCE:
