# ============================================================================
# cts.mk    Lane clock tree settings for the stock flow
# ============================================================================

# One skew bound for both trees, well inside core_clk's 35 ps. Edges at the
# register pins stay well under the typical corner's 60 ps. SLVT buffers
# keep core_clk's insertion near 140 ps at SS: every port path loses 10% of
# the insertion to the derates on its two clock paths. The north ports count
# from the register nearest the mean arrival, so a port flop early in the
# spread loses that much of its window between setup at SS and hold at FF.
# With the clock gates' branches, a bound of 25 ps gave core_clk 25.5 ps of
# spread at SS (19.9 in release 1.0) and the north inputs missed setup in
# shift by 1.7 ps (run L18); the bound is 15 ps.
export CTS_MAX_SKEW = 15
export CTS_MAX_SLEW = 60
export CTS_ARGS     = -apply_ndr half $(ROUTER_CTS_ARGS) $(ROUTER_CTS_NO_CLONES) \
                      -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# The builder took core_clk's root mux for a clock gate, copied it nine
# times and put a buffer on scan_clk, the copies' other clock, so in shift
# every core_clk register had that buffer's 22 ps more insertion and the
# copies' spread; the derates then took about 2 ps from the north ports'
# window at SS (run L18). The root mux is not copied.

# Port delays follow the tree, so the constraints are read again between
# the tree and the repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/lane/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/lane/post_cts.tcl
