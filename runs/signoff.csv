name,figure,value
orr_lane,bench_replacements_per_cycle,3
orr_lane,bench_samples_per_cycle,16
orr_lane,bench_sustained_from_ns,967.6
orr_lane,bench_sustained_to_ns,4300.9
orr_lane,cell_area_um2,1770.68
orr_lane,core_area_um2,2860.95
orr_lane,die_area_um2,3097.84
orr_lane,excepted_endpoints,148
orr_lane,exceptions,27
orr_lane,hold_slack_ns,0.003218
orr_lane,max_delays_ns,0.7
orr_lane,period_ns,0.909
orr_lane,power_mw,4.61713
orr_lane,setup_slack_ns,-0.000357
orr_lane,synth_cells,9997
orr_lane,timed_endpoints,9560
orr_lane,wire_length_um,45065.9
orr_top,bench_replacements_per_cycle,3
orr_top,bench_samples_per_cycle,16
orr_top,bench_sustained_from_ns,967.6
orr_top,bench_sustained_to_ns,4300.9
orr_top,cell_area_um2,5376.42
orr_top,core_area_um2,19971.8
orr_top,die_area_um2,45580.8
orr_top,excepted_endpoints,1414
orr_top,exceptions,22
orr_top,hold_slack_ns,0.013099
orr_top,max_delays_ns,11.609
orr_top,period_ns,0.909
orr_top,power_mw,87.0005
orr_top,setup_slack_ns,0.050309
orr_top,synth_cells,28757
orr_top,timed_endpoints,35412
orr_top,wire_length_um,404658
