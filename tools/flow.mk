# ============================================================================
# flow.mk    Tool names, options and invocations
# ============================================================================

NUM_CORES ?= 8

# ============================================================================
# Programs
# ============================================================================

SYNTH_TOOL  ?= gatesyn
ROUTER      ?= /usr/local/bin/laypnr
EQUIV_TOOL  ?= eqcheck
OPENROAD    ?= openroad
PYTHON      ?= python3

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_SDC_DIR  := /opt/signoff
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Log lines with the cell count and the timing estimate, and of a
# constraint that could not be run
SYNTH_SUMMARY    := FLOW-040|SDC-00[0-9]
SYNTH_SDC_FAILED := SDC-002

# $(call synthesize,TOP,SDC,OUTDIR,LIBS,RTL)
synthesize = SYNTH_TOP='$(1)' SYNTH_SDC='$(2)' SYNTH_OUT='$(3)' SYNTH_LIBS='$(4)' \
             SYNTH_RTL='$(5)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
             SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_THREADS='$(NUM_CORES)' \
             SYNTH_KEEP_NETS='$(SYNTH_KEEP_NETS)' \
             $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ============================================================================
# Place and route
# ============================================================================

# The router's own clock tree bounds, from a configuration's CTS_MAX_SKEW
# and CTS_MAX_SLEW (ps), its hook for repair on extracted wires, and its
# wire estimate settings, which each level's parasitics.tcl sources
ROUTER_CTS_ARGS      = -max_skew $$(CTS_MAX_SKEW) -max_slew $$(CTS_MAX_SLEW)
# The tree builder's option that keeps it from copying the gates of a clock
# network (the root muxes), for a level that asks for it
ROUTER_CTS_NO_CLONES = -no_gate_clones
ROUTED_REPAIR_TCL    = $(CURDIR)/tools/routed_repair.tcl
ROUTER_ESTIMATES_TCL = $(CURDIR)/tools/estimates.tcl
ROUTER_CURES_TCL     = $(CURDIR)/tools/noise_cures.tcl

# The stock flow, each stage on the router
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       OPENROAD_EXE=$(ROUTER) NUM_CORES=$(NUM_CORES) \
       ROUTER_CTS_ARGS='$(ROUTER_CTS_ARGS)' ROUTER_CTS_NO_CLONES='$(ROUTER_CTS_NO_CLONES)' ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) \
       ROUTER_ESTIMATES_TCL=$(ROUTER_ESTIMATES_TCL) ROUTER_CURES_TCL=$(ROUTER_CURES_TCL)

# Scripts run in the router's own Tcl. LAYPNR_RUN is the older name, kept
# until every make include outside this folder uses ROUTER_RUN.
ROUTER_RUN = $(ROUTER) -no_init -threads $(NUM_CORES) -exit
LAYPNR_RUN = $(ROUTER_RUN)

# Pictures come from OpenROAD, which reads the router's DEF
OPENROAD_IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_BUDGET_S := 1200

# $(call prove_equal,TOP,WORK,NETLIST,STAGES,CLOCKS,LIBS,RTL)
prove_equal = EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(NUM_CORES) tools/prove_equal.sh $(1) $(2) $(3) $(4) '$(5)' '$(6)' $(7)

# Reader messages of a constraint whose objects or paths match nothing
SDC_UNMATCHED := not found|does nothing|is dropped

# ============================================================================
# Simulation
# ============================================================================

# Four-state simulation, compiled and run in one call: -f FILES.f --top TB
FOURSTATE_SIM ?= poppy sim
