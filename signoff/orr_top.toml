# ============================================================================
# orr_top.toml    Sign-off configuration of the top level
# ============================================================================

include = "signoff/orr_top.limits.toml"
design  = "designs/orr_top.json"

[files]
synth = "build/top/synth/orr_top.v"
def   = "build/top/place/orr_top.def"
gds   = "build/top/final/orr_top.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/orr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orr_top_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "orr_lane"
lef  = "build/lane/abstract/orr_lane.lef"
gds  = "build/lane/final/orr_lane.gds"
lib  = { slow = "build/lane/abstract/orr_lane_SS.lib", typical = "build/lane/abstract/orr_lane_TT.lib", fast = "build/lane/abstract/orr_lane_FF.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
