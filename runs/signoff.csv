name,figure,value
orr_lane,bench_replacements_per_cycle,3
orr_lane,bench_samples_per_cycle,16
orr_lane,bench_sustained_from_ns,967.6
orr_lane,bench_sustained_to_ns,4300.9
orr_lane,cell_area_um2,1775.14
orr_lane,core_area_um2,2847.88
orr_lane,die_area_um2,3084.19
orr_lane,excepted_endpoints,148
orr_lane,exceptions,27
orr_lane,hold_slack_ns,0.001983
orr_lane,max_delays_ns,0.7
orr_lane,period_ns,0.909
orr_lane,power_mw,4.78117
orr_lane,setup_slack_ns,0.000721
orr_lane,synth_cells,9997
orr_lane,timed_endpoints,9560
orr_lane,wire_length_um,44799.9
orr_top,bench_replacements_per_cycle,3
orr_top,bench_samples_per_cycle,16
orr_top,bench_sustained_from_ns,967.6
orr_top,bench_sustained_to_ns,4300.9
orr_top,cell_area_um2,5703.56
orr_top,core_area_um2,19971.8
orr_top,die_area_um2,45470.2
orr_top,excepted_endpoints,1414
orr_top,exceptions,22
orr_top,hold_slack_ns,0.010415
orr_top,max_delays_ns,11.609
orr_top,period_ns,0.909
orr_top,power_mw,82.083
orr_top,setup_slack_ns,0.041603
orr_top,synth_cells,30529
orr_top,timed_endpoints,35646
orr_top,wire_length_um,364227
