# orr_lane_g1250: sign-off limits of the 1.25 GHz speed grade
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
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]      # the specification gives scan shift a hold margin only

# Outline of the 1.1 GHz grade, so that the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 3100
