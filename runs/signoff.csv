name,figure,value
compositor,bench_cycles,23100
compositor,bench_pixels_per_kcycle,1000
compositor,bench_pixels_per_kcycle_200,972
compositor,bench_pixels_per_kcycle_200_end_ns,17315
compositor,bench_pixels_per_kcycle_200_start_ns,5828
compositor,bench_pixels_per_kcycle_end_ns,20368
compositor,bench_pixels_per_kcycle_start_ns,5474
compositor,cell_area_um2,4896.34
compositor,core_area_um2,38769.9
compositor,die_area_um2,170099
compositor,excepted_endpoints,15162
compositor,exceptions,16
compositor,hold_slack_ns,0.008841
compositor,max_delays_ns,0.909
compositor,period_ns,0.909
compositor,power_mw,171.463
compositor,setup_slack_ns,0.083718
compositor,synth_cells,24402
compositor,timed_endpoints,38913
compositor,wire_length_um,349615
compositor-eco,bench_cycles,23122
compositor-eco,bench_pixels_per_kcycle,1000
compositor-eco,bench_pixels_per_kcycle_200,969
compositor-eco,bench_pixels_per_kcycle_200_end_ns,17368
compositor-eco,bench_pixels_per_kcycle_200_start_ns,5845
compositor-eco,bench_pixels_per_kcycle_end_ns,20385
compositor-eco,bench_pixels_per_kcycle_start_ns,5492
compositor-eco,cell_area_um2,4964.59
compositor-eco,core_area_um2,38769.9
compositor-eco,die_area_um2,170099
compositor-eco,excepted_endpoints,15172
compositor-eco,exceptions,16
compositor-eco,hold_slack_ns,0.009319
compositor-eco,max_delays_ns,0.909
compositor-eco,period_ns,0.909
compositor-eco,power_mw,171.985
compositor-eco,setup_slack_ns,0.050361
compositor-eco,synth_cells,24660
compositor-eco,timed_endpoints,38932
compositor-eco,wire_length_um,350662
plane_decoder,bench_cycles,23122
plane_decoder,bench_pixels_per_kcycle,1000
plane_decoder,bench_pixels_per_kcycle_200,969
plane_decoder,bench_pixels_per_kcycle_200_end_ns,17368
plane_decoder,bench_pixels_per_kcycle_200_start_ns,5845
plane_decoder,bench_pixels_per_kcycle_end_ns,20385
plane_decoder,bench_pixels_per_kcycle_start_ns,5492
plane_decoder,cell_area_um2,4915.41
plane_decoder,core_area_um2,31072.4
plane_decoder,die_area_um2,31072.4
plane_decoder,excepted_endpoints,0
plane_decoder,exceptions,3
plane_decoder,hold_slack_ns,0.009612
plane_decoder,period_ns,0.909
plane_decoder,power_mw,35.7255
plane_decoder,setup_slack_ns,0.048286
plane_decoder,synth_cells,26318
plane_decoder,timed_endpoints,38758
plane_decoder,wire_length_um,281401
