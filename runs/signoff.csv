name,figure,value
dawlish_channel,bench_samples_per_cycle,8
dawlish_channel,cell_area_um2,3988.58
dawlish_channel,core_area_um2,5641.06
dawlish_channel,die_area_um2,5977.33
dawlish_channel,excepted_endpoints,354
dawlish_channel,exceptions,18
dawlish_channel,hold_slack_ns,0.012882
dawlish_channel,max_delays_ns,1.176
dawlish_channel,period_ns,1.176
dawlish_channel,power_mw,7.32621
dawlish_channel,setup_slack_ns,0.055491
dawlish_channel,synth_cells,18524
dawlish_channel,timed_endpoints,27615
dawlish_channel,wire_length_um,74525.4
