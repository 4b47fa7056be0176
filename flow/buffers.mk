# ============================================================================
# buffers.mk    Buffer and hold cell classes of both levels
# ============================================================================

# Included by the root Makefile after flow/checks.mk. It uses write_def,
# KIT_LEFS and LANE_BUILD of the lane section, TOP_BUILD, TOP_RESULTS,
# TOP_LANE_LEF and TOP_SRAM_LEF of flow/top/top.mk, require_files of
# flow/checks.mk, and PYTHON and ROUTER_RUN (through write_def) of
# tools/flow.mk.

# The tables are taken from the databases as they stand. No target here
# depends on a flow stage, so these targets never start the flow.

BUFFERS         ?= $(BUILD)/buffers
BUFFERS_RECORDS ?= runs/buffers
BUFFERS_THREADS := 4
BUFFERS_SCRIPT  := scripts/buffer_classes.py

.PHONY: buffer-classes buffer-classes-top buffer-classes-lane buffer-classes-record

buffer-classes buffer-classes-top buffer-classes-lane buffer-classes-record: NUM_CORES = $(BUFFERS_THREADS)

# $(call stage_def,ODB,DEF): DEF of a stage database that the flow keeps
# without one, written again whenever the database is newer
define stage_def
	@mkdir -p $(dir $(2))
	@if [ ! -s $(2) ] || [ $(1) -nt $(2) ]; then \
	    echo "buffer-classes: writing $(2)"; \
	    $(call write_def,$(1),$(2).tmp) && mv $(2).tmp $(2) || { tail -5 $(2).tmp.log; exit 1; }; \
	fi
endef

# ============================================================================
# Stages
# ============================================================================

# Each cell is counted at the first stage from which it stays in the layout.
# The top's placement keeps a database after global placement (port buffers
# and the placer's own repair), after repair_design and after repair_timing.
# Its routed repair is what the final layout adds to the global route.
BUFFERS_TOP_GP     := $(BUFFERS)/stages/orr_top_place_gp.def
BUFFERS_TOP_RESIZE := $(BUFFERS)/stages/orr_top_place_resized.def
BUFFERS_TOP_STAGES  = floorplan=$(TOP_BUILD)/floorplan/orr_top.def global_place=$(BUFFERS_TOP_GP) \
                      place_resize=$(BUFFERS_TOP_RESIZE) place_timing=$(TOP_BUILD)/place/orr_top.def \
                      cts=$(TOP_BUILD)/cts/orr_top.def grt=$(TOP_BUILD)/grt/orr_top.def
BUFFERS_TOP_LEFS    = $(KIT_LEFS) $(TOP_SRAM_LEF) $(TOP_LANE_LEF)

# The lane's placed database follows repair_design; its routed repair and
# ECO each have a database of their own
BUFFERS_LANE_ROUTE := $(BUFFERS)/stages/orr_lane_route.def
BUFFERS_LANE_ECO   := $(BUFFERS)/stages/orr_lane_eco.def
BUFFERS_LANE_STAGES = floorplan=$(LANE_BUILD)/floorplan/orr_lane.def global_place=$(LANE_BUILD)/gplace/orr_lane.def \
                      place_resize=$(LANE_BUILD)/place/orr_lane.def cts=$(LANE_BUILD)/cts/orr_lane.def \
                      grt=$(LANE_BUILD)/grt/orr_lane.def route=$(BUFFERS_LANE_ROUTE) eco=$(BUFFERS_LANE_ECO)

BUFFERS_TOP_ORIGINS = global_place=$(TOP_RESULTS)/3_3_place_gp.odb place_resize=$(TOP_RESULTS)/3_4_place_resized.odb
BUFFERS_LANE_ORIGINS = route=$(LANE_BUILD)/route/orr_lane.odb eco=$(LANE_BUILD)/eco/orr_lane.odb

# ============================================================================
# Tables
# ============================================================================

# $(call buffers_top,OUT,COMMAND)
define buffers_top
	$(call require_files,$(TOP_BUILD)/synth/orr_top.v $(TOP_BUILD)/final/orr_top.def \
	       $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_4_place_resized.odb)
	$(call stage_def,$(TOP_RESULTS)/3_3_place_gp.odb,$(BUFFERS_TOP_GP))
	$(call stage_def,$(TOP_RESULTS)/3_4_place_resized.odb,$(BUFFERS_TOP_RESIZE))
	$(PYTHON) $(BUFFERS_SCRIPT) --level top --netlist $(TOP_BUILD)/synth/orr_top.v \
	    $(addprefix --stage ,$(BUFFERS_TOP_STAGES)) $(addprefix --origin ,$(BUFFERS_TOP_ORIGINS)) \
	    --final $(TOP_BUILD)/final/orr_top.def --final-step route $(addprefix --lef ,$(BUFFERS_TOP_LEFS)) \
	    --out $(1) --command '$(2)'
endef

# $(call buffers_lane,OUT,COMMAND)
define buffers_lane
	$(call require_files,$(LANE_BUILD)/synth/orr_lane.v $(LANE_BUILD)/final/orr_lane.def \
	       $(LANE_BUILD)/route/orr_lane.odb $(LANE_BUILD)/eco/orr_lane.odb)
	$(call stage_def,$(LANE_BUILD)/route/orr_lane.odb,$(BUFFERS_LANE_ROUTE))
	$(call stage_def,$(LANE_BUILD)/eco/orr_lane.odb,$(BUFFERS_LANE_ECO))
	$(PYTHON) $(BUFFERS_SCRIPT) --level lane --netlist $(LANE_BUILD)/synth/orr_lane.v \
	    $(addprefix --stage ,$(BUFFERS_LANE_STAGES)) $(addprefix --origin ,$(BUFFERS_LANE_ORIGINS)) \
	    --final $(LANE_BUILD)/final/orr_lane.def --final-step other $(addprefix --lef ,$(KIT_LEFS)) \
	    --out $(1) --command '$(2)'
endef

buffer-classes: buffer-classes-top buffer-classes-lane

buffer-classes-top:
	$(call buffers_top,$(BUFFERS)/orr_top.rst,make buffer-classes)

buffer-classes-lane:
	$(call buffers_lane,$(BUFFERS)/orr_lane.rst,make buffer-classes)

# A named copy for runs/: top runs are named T and lane runs L, so
# RUN=T22 writes runs/buffers/orr_top_T22.rst and RUN="T22 L15" both tables
BUFFERS_TOP_RUN  = $(filter T%,$(RUN))
BUFFERS_LANE_RUN = $(filter L%,$(RUN))

BUFFERS_RECORD_COMMAND = make buffer-classes-record RUN=$(if $(word 2,$(RUN)),"$(RUN)",$(RUN))

buffer-classes-record:
	@test -n "$(RUN)" || { echo "$@: FAIL give RUN, for example RUN=T22"; exit 1; }
	@test -z "$(filter-out T% L%,$(RUN))" -a $(words $(BUFFERS_TOP_RUN)) -le 1 -a $(words $(BUFFERS_LANE_RUN)) -le 1 \
	    || { echo "$@: FAIL RUN names one top run (T) and one lane run (L) at most"; exit 1; }
	$(if $(BUFFERS_TOP_RUN),$(call buffers_top,$(BUFFERS_RECORDS)/orr_top_$(BUFFERS_TOP_RUN).rst,$(BUFFERS_RECORD_COMMAND)))
	$(if $(BUFFERS_LANE_RUN),$(call buffers_lane,$(BUFFERS_RECORDS)/orr_lane_$(BUFFERS_LANE_RUN).rst,$(BUFFERS_RECORD_COMMAND)))
