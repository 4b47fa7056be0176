# orr_top: sign-off limits from the specification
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
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 0.909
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
output_pct = [0.0, 65.0]           # top-level repeaters to the channelizer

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

# Outline at RTL freeze: eight lane outlines at 58% (3,089 um2 each) on a
# 55.3 um pitch with 8.2 um channels, the lanes on the south edge, and a north
# strip at 53% of the top's own cells and the four SRAMs (3,686 um2 of cells
# at two interpolators, about 830 um2 more for the third, 6,224 um2 of SRAM):
# 444.3 um wide by 0.54 + 65.6 + 45.7 + 0.54 um high
[[goal]]
figure = "die_area_um2"
max = 50000
