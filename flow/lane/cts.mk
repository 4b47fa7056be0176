# ============================================================================
# cts.mk    Lane clock tree settings for the stock flow
# ============================================================================

# One skew bound for both trees, core_clk's 35 ps less room for routing.
# Edges at the register pins stay well under the typical corner's 60 ps.
# SLVT buffers keep core_clk's insertion near 140 ps at SS: every port path
# loses 10% of the insertion to the derates on its two clock paths.
export CTS_MAX_SKEW = 25
export CTS_MAX_SLEW = 60
export CTS_ARGS     = -apply_ndr half $(ROUTER_CTS_ARGS) \
                      -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Port delays follow the tree, so the constraints are read again between
# the tree and the repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/lane/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/lane/post_cts.tcl
