# ============================================================================
# orr_lane.toml    Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/orr_lane.limits.toml"
design  = "designs/orr_lane.json"

[files]
synth = "build/lane/synth/orr_lane.v"
def   = "build/lane/place/orr_lane.def"
gds   = "build/lane/final/orr_lane.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/orr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orr_lane_shift.sdc"]

# ============================================================================
# Port budgets (plan section 8)
# ============================================================================

# South sample word, against lane_clk at the pin
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.060, 0.340]
output_ns = [0.0, 0.340]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# North ports: 150 ps inside the partition, against the mean clock arrival
[[timing.port]]
name      = ["smp_*", "frz_*", "nbr_*", "snap_*", "reg_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.759]
output_ns = [0.0, 0.759]
against   = "mean"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
