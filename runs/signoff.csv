name,figure,value
compositor,bench_cycles,23122
compositor,bench_pixels_per_kcycle,1000
compositor,bench_pixels_per_kcycle_200,969
compositor,bench_pixels_per_kcycle_200_end_ns,17368
compositor,bench_pixels_per_kcycle_200_start_ns,5845
compositor,bench_pixels_per_kcycle_end_ns,20385
compositor,bench_pixels_per_kcycle_start_ns,5492
compositor,cell_area_um2,4968.97
compositor,core_area_um2,38769.9
compositor,die_area_um2,170099
compositor,excepted_endpoints,428
compositor,exceptions,17
compositor,hold_slack_ns,0.0097
compositor,max_delays_ns,0.909
compositor,period_ns,0.909
compositor,power_mw,172.543
compositor,setup_slack_ns,0.084288
compositor,synth_cells,24706
compositor,timed_endpoints,31560
compositor,wire_length_um,361939
plane_decoder,bench_cycles,23122
plane_decoder,bench_pixels_per_kcycle,1000
plane_decoder,bench_pixels_per_kcycle_200,969
plane_decoder,bench_pixels_per_kcycle_200_end_ns,17368
plane_decoder,bench_pixels_per_kcycle_200_start_ns,5845
plane_decoder,bench_pixels_per_kcycle_end_ns,20385
plane_decoder,bench_pixels_per_kcycle_start_ns,5492
plane_decoder,cell_area_um2,4817.67
plane_decoder,core_area_um2,31072.4
plane_decoder,die_area_um2,31072.4
plane_decoder,excepted_endpoints,0
plane_decoder,exceptions,4
plane_decoder,hold_slack_ns,0.010582
plane_decoder,period_ns,0.909
plane_decoder,power_mw,35.832
plane_decoder,setup_slack_ns,0.065844
plane_decoder,synth_cells,26318
plane_decoder,timed_endpoints,31466
plane_decoder,wire_length_um,286593
