name,figure,value
flk_stream,bench_pixel_rate_mpx_s,260
flk_stream,cell_area_um2,353567
flk_stream,core_area_um2,848720
flk_stream,die_area_um2,867283
flk_stream,excepted_endpoints,784
flk_stream,exceptions,12
flk_stream,hold_slack_ns,0.040298
flk_stream,max_delays_ns,32.692
flk_stream,period_ns,7.692
flk_stream,power_mw,33.7521
flk_stream,setup_slack_ns,0.680458
flk_stream,synth_cells,15144
flk_stream,timed_endpoints,20651
flk_stream,wire_length_um,1.18453e+06
flk_top,bench_pixel_rate_mpx_s,260
flk_top,cell_area_um2,729178
flk_top,core_area_um2,6.55613e+06
flk_top,die_area_um2,6.59234e+06
flk_top,excepted_endpoints,14618
flk_top,exceptions,24
flk_top,hold_slack_ns,0.006883
flk_top,max_delays_ns,32.692
flk_top,period_ns,7.692
flk_top,power_mw,161.808
flk_top,setup_slack_ns,1.36587
flk_top,synth_cells,26635
flk_top,timed_endpoints,42985
flk_top,wire_length_um,4.41985e+06
