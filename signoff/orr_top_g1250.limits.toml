# orr_top_g1250: sign-off limits of the 1.25 GHz speed grade
kind = "block"
kit = "asap7"
cells = 38000                      # twice the top's own estimate of 19,000

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop; the lane holds 1%

[routing]
top_layer = "M7"                   # M8 and M9 carry supply only
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 5.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]      # the specification gives scan shift a hold margin only

# Ports
[[timing.port]]
name = ["lane*_data", "lane*_marker"]
modes = ["func"]
input_ns = [0.060, 0.340]          # against lane_clk<k> at the pin
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.590]           # the chip's repeaters to the channelizer, as at 1.1 GHz

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Throughput of the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_replacements_per_cycle"
min = 2

# Outline of the 1.1 GHz grade, so that the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 50000
