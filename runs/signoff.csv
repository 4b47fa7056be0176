name,figure,value
orr_lane,bench_replacements_per_cycle,3
orr_lane,bench_samples_per_cycle,16
orr_lane,bench_sustained_from_ns,967.6
orr_lane,bench_sustained_to_ns,4300.9
orr_lane,cell_area_um2,1776.68
orr_lane,core_area_um2,2847.88
orr_lane,die_area_um2,3084.19
orr_lane,excepted_endpoints,150
orr_lane,exceptions,29
orr_lane,hold_slack_ns,0.006539
orr_lane,max_delays_ns,0.7
orr_lane,period_ns,0.909
orr_lane,power_mw,4.84247
orr_lane,setup_slack_ns,0.009344
orr_lane,synth_cells,9997
orr_lane,timed_endpoints,9610
orr_lane,wire_length_um,44927.4
orr_top,bench_replacements_per_cycle,3
orr_top,bench_samples_per_cycle,16
orr_top,bench_sustained_from_ns,967.6
orr_top,bench_sustained_to_ns,4300.9
orr_top,cell_area_um2,6255.02
orr_top,core_area_um2,19971.8
orr_top,die_area_um2,45470.2
orr_top,excepted_endpoints,1442
orr_top,exceptions,22
orr_top,hold_slack_ns,0.01339
orr_top,max_delays_ns,11.609
orr_top,period_ns,0.909
orr_top,power_mw,83.5989
orr_top,setup_slack_ns,0.038506
orr_top,synth_cells,30428
orr_top,timed_endpoints,35957
orr_top,wire_length_um,490854
orr_top_eco,bench_replacements_per_cycle,3
orr_top_eco,bench_samples_per_cycle,16
orr_top_eco,bench_sustained_from_ns,967.6
orr_top_eco,bench_sustained_to_ns,4300.9
orr_top_eco,cell_area_um2,6215
orr_top_eco,core_area_um2,19971.8
orr_top_eco,die_area_um2,45470.2
orr_top_eco,excepted_endpoints,1430
orr_top_eco,exceptions,22
orr_top_eco,hold_slack_ns,0.012604
orr_top_eco,max_delays_ns,11.609
orr_top_eco,period_ns,0.909
orr_top_eco,power_mw,83.1723
orr_top_eco,setup_slack_ns,0.034701
orr_top_eco,synth_cells,30513
orr_top_eco,timed_endpoints,35902
orr_top_eco,wire_length_um,399519
orr_top_eco2,bench_replacements_per_cycle,3
orr_top_eco2,bench_samples_per_cycle,16
orr_top_eco2,bench_sustained_from_ns,967.6
orr_top_eco2,bench_sustained_to_ns,4300.9
orr_top_eco2,cell_area_um2,6215
orr_top_eco2,core_area_um2,19971.8
orr_top_eco2,die_area_um2,45470.2
orr_top_eco2,excepted_endpoints,1430
orr_top_eco2,exceptions,22
orr_top_eco2,hold_slack_ns,0.012604
orr_top_eco2,max_delays_ns,11.609
orr_top_eco2,period_ns,0.909
orr_top_eco2,power_mw,83.1626
orr_top_eco2,setup_slack_ns,0.034709
orr_top_eco2,synth_cells,30510
orr_top_eco2,timed_endpoints,35902
orr_top_eco2,wire_length_um,399553
