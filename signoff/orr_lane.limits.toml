# orr_lane: sign-off limits from the specification
kind = "block"
kit = "asap7"
cells = 38000                      # twice the partition's estimate of 19,000

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% static drop; the top holds 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.7                 # Gray pointer bound, launch to capture pin; no crossing here is longer

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]      # the specification gives scan shift a hold margin only

# Outline at RTL freeze: 2,848 um2 of core at 58% utilization (scan flops
# counted), with the 1.08 um core margin on every side
[[goal]]
figure = "die_area_um2"
max = 3100
