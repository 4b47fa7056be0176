# ============================================================================
# cts.mk    Top clock tree settings for the stock flow
# ============================================================================

# pre_cts.tcl builds the core_clk trunk and the partition tree and names the
# nets below; the tree builder balances the centre net's two branches and
# builds the register trees behind the clock muxes. A tight skew bound on
# the register tree, because the interpolators' adders lose every ps of it.
# Edges at the register pins stay under the typical corner's 60 ps.
export CTS_MAX_SKEW = 15
export CTS_MAX_SLEW = 60
export CTS_ARGS     = -clk_nets {core_clk_centre_wire core_clock ahb_clock} -apply_ndr half $(ROUTER_CTS_ARGS) \
                      -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Port budgets follow the tree, so the constraints are read again between
# the tree and the repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/top/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/top/post_cts.tcl
