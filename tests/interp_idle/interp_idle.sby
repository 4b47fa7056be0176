# ============================================================================
# interp_idle.sby    Idle loads of the interpolation pipeline
# ============================================================================

# k-induction from a free start state
[options]
mode prove
depth 4
timeout 300

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --no-implicit-memories --top top_interp orr_coef_pkg.sv top_interp.sv orr_clk_gate.sv interp_idle_props.sv
hierarchy -top top_interp
prep -top top_interp

# Paths are taken from the folder that sby runs in, the root of the tree
# under test
[files]
rtl/top/orr_coef_pkg.sv
rtl/top/top_interp.sv
tests/interp_idle/orr_clk_gate.sv
tests/interp_idle/interp_idle_props.sv
