# ============================================================================
# orr_top.toml    Sign-off configuration of the top level
# ============================================================================

include = "signoff/orr_top.limits.toml"
design  = "designs/orr_top.json"

# Lane views that the top is timed with; -D lane_views=FOLDER tries others
[vars]
lane_views = "build/lane/abstract"

[files]
synth = "build/top/synth/orr_top.v"
def   = "build/top/final/orr_top.def"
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
# Port budgets
# ============================================================================

# Board environment of every port: the SDC drives inputs by a BUFx4 and
# loads outputs with 4 fF
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Chain ports in shift: half the scan period outside, half for the wire to
# the first and from the last flop of each chain
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ============================================================================
# Supply bumps
# ============================================================================

# VDD and VSS bumps alternate on a 30 um pitch with 16 um pads, centred on
# the die; each bump feeds the M9 straps of its own net under its pad. The
# points are those that make ir-top writes (scripts/top_bumps.py) to
# build/top/ir/sources.toml for the placed die.
[power]
sources.VDD = [
    ["M9", 16.44, 10.485], ["M9", 5.64, 10.485], ["M9", 70.44, 10.485], ["M9", 135.24, 10.485],
    ["M9", 124.44, 10.485], ["M9", 189.24, 10.485], ["M9", 254.04, 10.485], ["M9", 243.24, 10.485],
    ["M9", 308.04, 10.485], ["M9", 372.84, 10.485], ["M9", 362.04, 10.485], ["M9", 38.04, 40.485],
    ["M9", 102.84, 40.485], ["M9", 92.04, 40.485], ["M9", 167.64, 40.485], ["M9", 156.84, 40.485],
    ["M9", 221.64, 40.485], ["M9", 286.44, 40.485], ["M9", 275.64, 40.485], ["M9", 340.44, 40.485],
    ["M9", 405.24, 40.485], ["M9", 394.44, 40.485], ["M9", 16.44, 70.485], ["M9", 5.64, 70.485],
    ["M9", 70.44, 70.485], ["M9", 135.24, 70.485], ["M9", 124.44, 70.485], ["M9", 189.24, 70.485],
    ["M9", 254.04, 70.485], ["M9", 243.24, 70.485], ["M9", 308.04, 70.485], ["M9", 372.84, 70.485],
    ["M9", 362.04, 70.485], ["M9", 38.04, 100.485], ["M9", 102.84, 100.485], ["M9", 92.04, 100.485],
    ["M9", 167.64, 100.485], ["M9", 156.84, 100.485], ["M9", 221.64, 100.485], ["M9", 286.44, 100.485],
    ["M9", 275.64, 100.485], ["M9", 340.44, 100.485], ["M9", 405.24, 100.485], ["M9", 394.44, 100.485],
]
sources.VSS = [
    ["M9", 46.24, 10.485], ["M9", 35.44, 10.485], ["M9", 100.24, 10.485], ["M9", 165.04, 10.485],
    ["M9", 154.24, 10.485], ["M9", 219.04, 10.485], ["M9", 283.84, 10.485], ["M9", 273.04, 10.485],
    ["M9", 337.84, 10.485], ["M9", 402.64, 10.485], ["M9", 13.84, 40.485], ["M9", 3.04, 40.485],
    ["M9", 67.84, 40.485], ["M9", 132.64, 40.485], ["M9", 197.44, 40.485], ["M9", 186.64, 40.485],
    ["M9", 251.44, 40.485], ["M9", 316.24, 40.485], ["M9", 305.44, 40.485], ["M9", 370.24, 40.485],
    ["M9", 46.24, 70.485], ["M9", 35.44, 70.485], ["M9", 100.24, 70.485], ["M9", 165.04, 70.485],
    ["M9", 154.24, 70.485], ["M9", 219.04, 70.485], ["M9", 283.84, 70.485], ["M9", 273.04, 70.485],
    ["M9", 337.84, 70.485], ["M9", 402.64, 70.485], ["M9", 13.84, 100.485], ["M9", 3.04, 100.485],
    ["M9", 67.84, 100.485], ["M9", 132.64, 100.485], ["M9", 197.44, 100.485], ["M9", 186.64, 100.485],
    ["M9", 251.44, 100.485], ["M9", 316.24, 100.485], ["M9", 305.44, 100.485], ["M9", 370.24, 100.485],
]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "orr_lane"
lef  = "$lane_views/orr_lane.lef"
gds  = "build/lane/final/orr_lane.gds"
lib  = { slow = "$lane_views/orr_lane_SS.lib", typical = "$lane_views/orr_lane_TT.lib", fast = "$lane_views/orr_lane_FF.lib" }

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]"]
reason = "the slave takes every transfer alone: it ignores HBURST and HPROT, as the interface specification states, and HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_16"]
reason = "lockup latch of scan chain 16, a negative-level latch on the last hclk flop's clock beside that flop, which holds the bit for half a scan period so that the first core_clk flop takes it whatever the skew between the two clock trees"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_ahb.ctrl", "u_ahb.u_regbus.ack", "u_ahb.u_regbus.busy", "u_ahb.u_regbus.up"]
reason = "register bus handshake (request, acknowledge, busy), the core side's up flag and the quasi-static CTRL bits, each a level that holds until the other side answers, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.payload_lane", "u_ahb.payload_write", "u_ahb.payload_wdata", "u_ahb.payload_reg", "u_ahb.payload_index"]
to     = ["u_ahb.u_regbus.access_write", "u_ahb.u_regbus.access_wdata", "u_ahb.u_regbus.access_reg",
          "u_ahb.u_regbus.access_index", "u_ahb.u_regbus.rdata", "u_ahb.u_regbus.state",
          "u_ahb.u_regbus.ack", "u_ahb.u_regbus.busy", "u_ahb.u_regbus.frz_mask"]
reason = "the AHB payload stays in its hclk registers from the request until the acknowledge, and the core side reads it only once the synchronized request is seen; the freeze mask loads it in that same cycle"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_regbus.rdata"]
to     = ["u_ahb.hrdata"]
reason = "read data stays in the core register from the acknowledge on, and the AHB side loads it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.stage"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["lane*_rst_n"]
to     = ["u_lane*.lane_rst_n"]
reason = "each lane reset goes straight to its partition, whose own reset synchronizer releases the lane_clk domain; the lane's sign-off checks that crossing"

# ============================================================================
# Committed views
# ============================================================================

# The LEF and Liberty in views/ are copies of those that make views writes,
# put there by make views-commit
[[rebuilt]]
committed = "views/orr_top/orr_top.lef"
built     = "build/views/orr_top/orr_top.lef"

[[rebuilt]]
committed = "views/orr_top/func/*.lib"
built     = "build/views/orr_top/func/*.lib"

[[rebuilt]]
committed = "views/orr_top/shift/*.lib"
built     = "build/views/orr_top/shift/*.lib"
