name,figure,value
dawlish_channel,bench_samples_per_cycle,8
dawlish_channel,cell_area_um2,4001.04
dawlish_channel,core_area_um2,5641.06
dawlish_channel,die_area_um2,5977.33
dawlish_channel,excepted_endpoints,364
dawlish_channel,exceptions,20
dawlish_channel,hold_slack_ns,0.013116
dawlish_channel,max_delays_ns,1.764
dawlish_channel,period_ns,1.176
dawlish_channel,power_mw,7.37689
dawlish_channel,setup_slack_ns,0.056846
dawlish_channel,synth_cells,18483
dawlish_channel,timed_endpoints,27607
dawlish_channel,wire_length_um,75753.7
dawlish_channel_fast,bench_samples_per_cycle,8
dawlish_channel_fast,cell_area_um2,4013.41
dawlish_channel_fast,core_area_um2,5641.06
dawlish_channel_fast,die_area_um2,5977.33
dawlish_channel_fast,excepted_endpoints,364
dawlish_channel_fast,exceptions,20
dawlish_channel_fast,hold_slack_ns,0.012542
dawlish_channel_fast,max_delays_ns,1.5
dawlish_channel_fast,period_ns,1
dawlish_channel_fast,power_mw,8.59839
dawlish_channel_fast,setup_slack_ns,0.032804
dawlish_channel_fast,synth_cells,18972
dawlish_channel_fast,timed_endpoints,27607
dawlish_channel_fast,wire_length_um,75561.8
dawlish_top,bench_samples_per_cycle,8
dawlish_top,cell_area_um2,1566.69
dawlish_top,core_area_um2,44454.8
dawlish_top,die_area_um2,45416.8
dawlish_top,excepted_endpoints,204
dawlish_top,exceptions,16
dawlish_top,hold_slack_ns,0.008041
dawlish_top,max_delays_ns,1.176
dawlish_top,period_ns,1.176
dawlish_top,power_mw,91.35
dawlish_top,setup_slack_ns,0.041565
dawlish_top,synth_cells,5591
dawlish_top,timed_endpoints,9774
dawlish_top,wire_length_um,302523
dawlish_top_eco,bench_samples_per_cycle,8
dawlish_top_eco,cell_area_um2,1566.69
dawlish_top_eco,core_area_um2,44454.8
dawlish_top_eco,die_area_um2,45416.8
dawlish_top_eco,excepted_endpoints,204
dawlish_top_eco,exceptions,16
dawlish_top_eco,hold_slack_ns,0.007996
dawlish_top_eco,max_delays_ns,1.176
dawlish_top_eco,period_ns,1.176
dawlish_top_eco,power_mw,91.3513
dawlish_top_eco,setup_slack_ns,0.041565
dawlish_top_eco,synth_cells,5555
dawlish_top_eco,timed_endpoints,9774
dawlish_top_eco,wire_length_um,302567
dawlish_top_fast,bench_samples_per_cycle,8
dawlish_top_fast,cell_area_um2,1652.38
dawlish_top_fast,core_area_um2,44454.8
dawlish_top_fast,die_area_um2,45416.8
dawlish_top_fast,excepted_endpoints,204
dawlish_top_fast,exceptions,16
dawlish_top_fast,hold_slack_ns,0.002377
dawlish_top_fast,max_delays_ns,1
dawlish_top_fast,period_ns,1
dawlish_top_fast,power_mw,107.565
dawlish_top_fast,setup_slack_ns,0.018665
dawlish_top_fast,synth_cells,5603
dawlish_top_fast,timed_endpoints,9838
dawlish_top_fast,wire_length_um,311440
dawlish_top_fast_eco,bench_samples_per_cycle,8
dawlish_top_fast_eco,cell_area_um2,1652.38
dawlish_top_fast_eco,core_area_um2,44454.8
dawlish_top_fast_eco,die_area_um2,45416.8
dawlish_top_fast_eco,excepted_endpoints,204
dawlish_top_fast_eco,exceptions,16
dawlish_top_fast_eco,hold_slack_ns,0.002065
dawlish_top_fast_eco,max_delays_ns,1
dawlish_top_fast_eco,period_ns,1
dawlish_top_fast_eco,power_mw,107.576
dawlish_top_fast_eco,setup_slack_ns,0.018122
dawlish_top_fast_eco,synth_cells,5687
dawlish_top_fast_eco,timed_endpoints,9850
dawlish_top_fast_eco,wire_length_um,313495
