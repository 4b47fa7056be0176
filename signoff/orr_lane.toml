# ============================================================================
# orr_lane.toml    Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/orr_lane.limits.toml"
design  = "designs/orr_lane.json"

[files]
synth = "build/lane/synth/orr_lane.v"
def   = "build/lane/final/orr_lane.def"
gds   = "build/lane/final/orr_lane.gds"

# ============================================================================
# Lane port bench
# ============================================================================

# The north ports around core resets, which the top bench cannot see
[[extra_bench]]
top       = "lane_ports_tb"
files     = ["tb/lane_ports_tb.sv"]
plusargs  = ["+seed=1", "+seed=2", "+seed=3 +verilator+rand+reset+2"]
timescale = "1ns/1ps"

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

# For each key the first entry that matches a port binds, so the north ports
# and the chain ports come ahead of the catch-all of their mode.

# North ports: 150 ps inside the partition, against the mean clock arrival.
# The inputs' hold side counts 25 ps outside, below the 48 ps that flat
# timing gives the top's earliest launch (doc/timing.rst section 3).
[[timing.port]]
name      = ["smp_*", "frz_*", "nbr_*", "snap_*", "reg_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.025, 0.759]
output_ns = [0.0, 0.759]
against   = "mean"

# South sample word, against lane_clk at the pin
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.060, 0.340]
output_ns = [0.0, 0.340]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan shift: the inputs take half the scan period outside, against the
# top's latest launch of 679 ps in flat timing, and 25 ps for hold; the
# outputs keep 150 ps inside (doc/timing.rst section 3)
[[timing.port]]
name      = ["smp_*", "frz_*", "nbr_*", "snap_*", "reg_*", "core_rst_n"]
modes     = ["shift"]
input_ns  = [0.025, 5.0]
output_ns = [0.0, 9.85]
against   = "mean"

# Chain ports: half the scan period outside, half for the wire across the lane
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.060, 0.340]
output_ns = [0.0, 0.340]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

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
names  = ["scan_lockup_0"]
reason = "lockup latch of scan chain 0, a negative-level latch on the last lane_clk flop's clock beside that flop, which holds the bit for half a scan period so that the first core_clk flop takes it whatever the skew between the two clock trees"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide and the widest lane register (TRIM_TH) takes bits 19:0"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.wr_gray", "u_ebuf.rd_gray"]
reason = "elastic buffer pointers cross Gray coded, one bit changes per write or read, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.wr_run", "core_reset_n"]
reason = "run states of the two buffer halves are levels that hold for many cycles, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.overrun_lane"]
reason = "sticky overrun flag, cleared only while the write side is stopped, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ebuf.mem"]
to     = ["u_ebuf.rd_word"]
reason = "an entry is read only once the synchronized write pointer shows it written, at least two core cycles after its write"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
to     = ["u_lane_rst_sync.stage"]
modes  = ["func"]
reason = "lane domain reset, asserted asynchronously and released through the two-flop reset synchronizer"

# ============================================================================
# Committed views
# ============================================================================

# The LEF and Liberty in views/ are copies of those that make views writes,
# put there by make views-commit
[[rebuilt]]
committed = "views/orr_lane/orr_lane.lef"
built     = "build/views/orr_lane/orr_lane.lef"

[[rebuilt]]
committed = "views/orr_lane/func/*.lib"
built     = "build/views/orr_lane/func/*.lib"

[[rebuilt]]
committed = "views/orr_lane/shift/*.lib"
built     = "build/views/orr_lane/shift/*.lib"

[[rebuilt]]
committed = "views/orr_lane/*.lib"
built     = "build/views/orr_lane/*.lib"
