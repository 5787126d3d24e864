name,figure,value
flk_stream,bench_pixel_rate_mpx_s,260
flk_stream,cell_area_um2,353621
flk_stream,core_area_um2,838454
flk_stream,die_area_um2,856850
flk_stream,excepted_endpoints,160
flk_stream,exceptions,11
flk_stream,hold_slack_ns,0.055273
flk_stream,max_delays_ns,7.692
flk_stream,period_ns,7.692
flk_stream,power_mw,33.6597
flk_stream,setup_slack_ns,0.697351
flk_stream,synth_cells,15059
flk_stream,timed_endpoints,20340
flk_stream,wire_length_um,1.19704e+06
flk_stream_150,bench_pixel_rate_mpx_s,300.03
flk_stream_150,cell_area_um2,348924
flk_stream_150,core_area_um2,838659
flk_stream_150,die_area_um2,857979
flk_stream_150,excepted_endpoints,158
flk_stream_150,exceptions,11
flk_stream_150,hold_slack_ns,0.056829
flk_stream_150,max_delays_ns,6.6665
flk_stream_150,period_ns,6.6665
flk_stream_150,power_mw,39.8609
flk_stream_150,setup_slack_ns,0.265796
flk_stream_150,synth_cells,14230
flk_stream_150,timed_endpoints,20363
flk_stream_150,wire_length_um,1.00491e+06
flk_stream_21,bench_pixel_rate_mpx_s,260.01
flk_stream_21,cell_area_um2,351752
flk_stream_21,core_area_um2,838659
flk_stream_21,die_area_um2,857979
flk_stream_21,excepted_endpoints,158
flk_stream_21,exceptions,11
flk_stream_21,hold_slack_ns,0.052427
flk_stream_21,max_delays_ns,7.692
flk_stream_21,period_ns,7.692
flk_stream_21,power_mw,33.8457
flk_stream_21,setup_slack_ns,0.250518
flk_stream_21,synth_cells,15342
flk_stream_21,timed_endpoints,20597
flk_stream_21,wire_length_um,1.02433e+06
flk_stream_31,bench_pixel_rate_mpx_s,300.03
flk_stream_31,cell_area_um2,351353
flk_stream_31,core_area_um2,838659
flk_stream_31,die_area_um2,857979
flk_stream_31,excepted_endpoints,160
flk_stream_31,exceptions,11
flk_stream_31,hold_slack_ns,0.058586
flk_stream_31,max_delays_ns,6.6665
flk_stream_31,period_ns,6.6665
flk_stream_31,power_mw,39.9001
flk_stream_31,setup_slack_ns,0.297445
flk_stream_31,synth_cells,14230
flk_stream_31,timed_endpoints,20364
flk_stream_31,wire_length_um,992627
flk_stream_32,bench_pixel_rate_mpx_s,300.03
flk_stream_32,cell_area_um2,351830
flk_stream_32,core_area_um2,838659
flk_stream_32,die_area_um2,857979
flk_stream_32,excepted_endpoints,160
flk_stream_32,exceptions,11
flk_stream_32,hold_slack_ns,0.04392
flk_stream_32,max_delays_ns,6.6665
flk_stream_32,period_ns,6.6665
flk_stream_32,power_mw,40.36
flk_stream_32,setup_slack_ns,0.14763
flk_stream_32,synth_cells,14530
flk_stream_32,timed_endpoints,20598
flk_stream_32,wire_length_um,1.0109e+06
flk_stream_compact,bench_pixel_rate_mpx_s,260
flk_stream_compact,cell_area_um2,352291
flk_stream_compact,core_area_um2,838659
flk_stream_compact,die_area_um2,857979
flk_stream_compact,excepted_endpoints,160
flk_stream_compact,exceptions,11
flk_stream_compact,hold_slack_ns,0.058367
flk_stream_compact,max_delays_ns,7.692
flk_stream_compact,period_ns,7.692
flk_stream_compact,power_mw,33.6264
flk_stream_compact,setup_slack_ns,0.685842
flk_stream_compact,synth_cells,15165
flk_stream_compact,timed_endpoints,20364
flk_stream_compact,wire_length_um,1.02342e+06
flk_stream_eco1,bench_pixel_rate_mpx_s,260
flk_stream_eco1,cell_area_um2,353919
flk_stream_eco1,core_area_um2,838454
flk_stream_eco1,die_area_um2,856850
flk_stream_eco1,excepted_endpoints,160
flk_stream_eco1,exceptions,11
flk_stream_eco1,hold_slack_ns,0.055504
flk_stream_eco1,max_delays_ns,7.692
flk_stream_eco1,period_ns,7.692
flk_stream_eco1,power_mw,33.6865
flk_stream_eco1,setup_slack_ns,0.697407
flk_stream_eco1,synth_cells,15113
flk_stream_eco1,timed_endpoints,20358
flk_stream_eco1,wire_length_um,1.19976e+06
flk_stream_eco2,bench_pixel_rate_mpx_s,260
flk_stream_eco2,cell_area_um2,354022
flk_stream_eco2,core_area_um2,838454
flk_stream_eco2,die_area_um2,856850
flk_stream_eco2,excepted_endpoints,160
flk_stream_eco2,exceptions,11
flk_stream_eco2,hold_slack_ns,0.055549
flk_stream_eco2,max_delays_ns,7.692
flk_stream_eco2,period_ns,7.692
flk_stream_eco2,power_mw,33.7029
flk_stream_eco2,setup_slack_ns,0.697406
flk_stream_eco2,synth_cells,15165
flk_stream_eco2,timed_endpoints,20364
flk_stream_eco2,wire_length_um,1.20214e+06
flk_top,bench_pixel_rate_mpx_s,260
flk_top,cell_area_um2,723218
flk_top,core_area_um2,6.55613e+06
flk_top,die_area_um2,6.59234e+06
flk_top,excepted_endpoints,956
flk_top,exceptions,23
flk_top,hold_slack_ns,0.097134
flk_top,max_delays_ns,7.692
flk_top,period_ns,7.692
flk_top,power_mw,161.967
flk_top,setup_slack_ns,0.754681
flk_top,synth_cells,26708
flk_top,timed_endpoints,36429
flk_top,wire_length_um,4.32832e+06
flk_top_150,bench_pixel_rate_mpx_s,300.03
flk_top_150,cell_area_um2,712466
flk_top_150,core_area_um2,5.5234e+06
flk_top_150,die_area_um2,5.55663e+06
flk_top_150,excepted_endpoints,954
flk_top_150,exceptions,23
flk_top_150,hold_slack_ns,0.07453
flk_top_150,max_delays_ns,6.6665
flk_top_150,period_ns,6.6665
flk_top_150,power_mw,189.153
flk_top_150,setup_slack_ns,0.458996
flk_top_150,synth_cells,26638
flk_top_150,timed_endpoints,36428
flk_top_150,wire_length_um,3.4273e+06
flk_top_21,bench_pixel_rate_mpx_s,260.01
flk_top_21,cell_area_um2,717225
flk_top_21,core_area_um2,5.5234e+06
flk_top_21,die_area_um2,5.55663e+06
flk_top_21,excepted_endpoints,950
flk_top_21,exceptions,23
flk_top_21,hold_slack_ns,0.092427
flk_top_21,max_delays_ns,7.692
flk_top_21,period_ns,7.692
flk_top_21,power_mw,160.981
flk_top_21,setup_slack_ns,1.14975
flk_top_21,synth_cells,26584
flk_top_21,timed_endpoints,37155
flk_top_21,wire_length_um,3.18473e+06
flk_top_31,bench_pixel_rate_mpx_s,300.03
flk_top_31,cell_area_um2,714493
flk_top_31,core_area_um2,5.5234e+06
flk_top_31,die_area_um2,5.55663e+06
flk_top_31,excepted_endpoints,954
flk_top_31,exceptions,23
flk_top_31,hold_slack_ns,0.06909
flk_top_31,max_delays_ns,6.6665
flk_top_31,period_ns,6.6665
flk_top_31,power_mw,188.988
flk_top_31,setup_slack_ns,0.619299
flk_top_31,synth_cells,26638
flk_top_31,timed_endpoints,36428
flk_top_31,wire_length_um,3.33465e+06
flk_top_32,bench_pixel_rate_mpx_s,300.03
flk_top_32,cell_area_um2,738054
flk_top_32,core_area_um2,5.5234e+06
flk_top_32,die_area_um2,5.55663e+06
flk_top_32,excepted_endpoints,950
flk_top_32,exceptions,23
flk_top_32,hold_slack_ns,0.076963
flk_top_32,max_delays_ns,6.6665
flk_top_32,period_ns,6.6665
flk_top_32,power_mw,191.354
flk_top_32,setup_slack_ns,0.404919
flk_top_32,synth_cells,26549
flk_top_32,timed_endpoints,37155
flk_top_32,wire_length_um,3.28752e+06
flk_top_compact,bench_pixel_rate_mpx_s,260
flk_top_compact,cell_area_um2,700580
flk_top_compact,core_area_um2,5.5234e+06
flk_top_compact,die_area_um2,5.55663e+06
flk_top_compact,excepted_endpoints,956
flk_top_compact,exceptions,23
flk_top_compact,hold_slack_ns,0.095787
flk_top_compact,max_delays_ns,7.692
flk_top_compact,period_ns,7.692
flk_top_compact,power_mw,159.979
flk_top_compact,setup_slack_ns,0.947565
flk_top_compact,synth_cells,26708
flk_top_compact,timed_endpoints,36429
flk_top_compact,wire_length_um,3.14406e+06
flk_top_eco1,bench_pixel_rate_mpx_s,260
flk_top_eco1,cell_area_um2,723218
flk_top_eco1,core_area_um2,6.55613e+06
flk_top_eco1,die_area_um2,6.59234e+06
flk_top_eco1,excepted_endpoints,956
flk_top_eco1,exceptions,23
flk_top_eco1,hold_slack_ns,0.097134
flk_top_eco1,max_delays_ns,7.692
flk_top_eco1,period_ns,7.692
flk_top_eco1,power_mw,162.075
flk_top_eco1,setup_slack_ns,0.754681
flk_top_eco1,synth_cells,26708
flk_top_eco1,timed_endpoints,36429
flk_top_eco1,wire_length_um,4.32832e+06
flk_top_eco2,bench_pixel_rate_mpx_s,260
flk_top_eco2,cell_area_um2,723218
flk_top_eco2,core_area_um2,6.55613e+06
flk_top_eco2,die_area_um2,6.59234e+06
flk_top_eco2,excepted_endpoints,956
flk_top_eco2,exceptions,23
flk_top_eco2,hold_slack_ns,0.097134
flk_top_eco2,max_delays_ns,7.692
flk_top_eco2,period_ns,7.692
flk_top_eco2,power_mw,162.14
flk_top_eco2,setup_slack_ns,0.754681
flk_top_eco2,synth_cells,26708
flk_top_eco2,timed_endpoints,36429
flk_top_eco2,wire_length_um,4.32832e+06
