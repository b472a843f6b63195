name,figure,value
fpt_channel,bench_pulse_cycles,256
fpt_channel,bench_report_latency_cycles,186
fpt_channel,cell_area_um2,3803.53
fpt_channel,core_area_um2,9823.89
fpt_channel,die_area_um2,10132.3
fpt_channel,excepted_endpoints,0
fpt_channel,exceptions,4
fpt_channel,hold_slack_ns,0.011462
fpt_channel,period_ns,0.8888
fpt_channel,power_mw,45.6435
fpt_channel,setup_slack_ns,0.097762
fpt_channel,synth_cells,26034
fpt_channel,timed_endpoints,17588
fpt_channel,wire_length_um,152793
fpt_channel-eco,bench_pulse_cycles,256
fpt_channel-eco,bench_report_latency_cycles,186
fpt_channel-eco,cell_area_um2,3803.53
fpt_channel-eco,core_area_um2,9823.89
fpt_channel-eco,die_area_um2,10132.3
fpt_channel-eco,eco_cells,0
fpt_channel-eco,excepted_endpoints,0
fpt_channel-eco,exceptions,4
fpt_channel-eco,hold_slack_ns,0.011427
fpt_channel-eco,period_ns,0.8888
fpt_channel-eco,power_mw,45.6454
fpt_channel-eco,setup_slack_ns,0.097749
fpt_channel-eco,synth_cells,26036
fpt_channel-eco,timed_endpoints,17588
fpt_channel-eco,wire_length_um,152935
fpt_channel_1200,bench_pulse_cycles,256
fpt_channel_1200,bench_report_latency_cycles,186
fpt_channel_1200,cell_area_um2,3803.53
fpt_channel_1200,core_area_um2,9823.89
fpt_channel_1200,die_area_um2,10132.3
fpt_channel_1200,excepted_endpoints,0
fpt_channel_1200,exceptions,4
fpt_channel_1200,hold_slack_ns,0.011462
fpt_channel_1200,period_ns,0.8333
fpt_channel_1200,power_mw,46.9569
fpt_channel_1200,setup_slack_ns,0.042263
fpt_channel_1200,synth_cells,26034
fpt_channel_1200,timed_endpoints,17588
fpt_channel_1200,wire_length_um,152793
fpt_channel_1200-eco,bench_pulse_cycles,256
fpt_channel_1200-eco,bench_report_latency_cycles,186
fpt_channel_1200-eco,cell_area_um2,3803.53
fpt_channel_1200-eco,core_area_um2,9823.89
fpt_channel_1200-eco,die_area_um2,10132.3
fpt_channel_1200-eco,eco_cells,0
fpt_channel_1200-eco,excepted_endpoints,0
fpt_channel_1200-eco,exceptions,4
fpt_channel_1200-eco,hold_slack_ns,0.011427
fpt_channel_1200-eco,period_ns,0.8333
fpt_channel_1200-eco,power_mw,46.9589
fpt_channel_1200-eco,setup_slack_ns,0.042249
fpt_channel_1200-eco,synth_cells,26036
fpt_channel_1200-eco,timed_endpoints,17588
fpt_channel_1200-eco,wire_length_um,152935
fpt_top,bench_pulse_cycles,256
fpt_top,bench_report_latency_cycles,186
fpt_top,cell_area_um2,5624.22
fpt_top,core_area_um2,111957
fpt_top,die_area_um2,113775
fpt_top,excepted_endpoints,2464
fpt_top,exceptions,17
fpt_top,hold_slack_ns,0.012844
fpt_top,max_delays_ns,13.3888
fpt_top,period_ns,0.8888
fpt_top,power_mw,380.567
fpt_top,setup_slack_ns,0.077941
fpt_top,synth_cells,23238
fpt_top,timed_endpoints,39810
fpt_top,wire_length_um,291647
fpt_top-eco,bench_pulse_cycles,256
fpt_top-eco,bench_report_latency_cycles,186
fpt_top-eco,cell_area_um2,5624.22
fpt_top-eco,core_area_um2,111957
fpt_top-eco,die_area_um2,113775
fpt_top-eco,excepted_endpoints,2464
fpt_top-eco,exceptions,17
fpt_top-eco,hold_slack_ns,0.012844
fpt_top-eco,max_delays_ns,13.3888
fpt_top-eco,period_ns,0.8888
fpt_top-eco,power_mw,380.582
fpt_top-eco,setup_slack_ns,0.077941
fpt_top-eco,synth_cells,23238
fpt_top-eco,timed_endpoints,39810
fpt_top-eco,wire_length_um,291647
fpt_top_1200,bench_pulse_cycles,256
fpt_top_1200,bench_report_latency_cycles,186
fpt_top_1200,cell_area_um2,5624.22
fpt_top_1200,core_area_um2,111957
fpt_top_1200,die_area_um2,113775
fpt_top_1200,excepted_endpoints,2464
fpt_top_1200,exceptions,17
fpt_top_1200,hold_slack_ns,0.012844
fpt_top_1200,max_delays_ns,14.2221
fpt_top_1200,period_ns,0.8333
fpt_top_1200,power_mw,392.045
fpt_top_1200,setup_slack_ns,0.022441
fpt_top_1200,synth_cells,23238
fpt_top_1200,timed_endpoints,39810
fpt_top_1200,wire_length_um,291647
fpt_top_1200-eco,bench_pulse_cycles,256
fpt_top_1200-eco,bench_report_latency_cycles,186
fpt_top_1200-eco,cell_area_um2,5624.22
fpt_top_1200-eco,core_area_um2,111957
fpt_top_1200-eco,die_area_um2,113775
fpt_top_1200-eco,excepted_endpoints,2464
fpt_top_1200-eco,exceptions,17
fpt_top_1200-eco,hold_slack_ns,0.012844
fpt_top_1200-eco,max_delays_ns,14.2221
fpt_top_1200-eco,period_ns,0.8333
fpt_top_1200-eco,power_mw,392.061
fpt_top_1200-eco,setup_slack_ns,0.022441
fpt_top_1200-eco,synth_cells,23238
fpt_top_1200-eco,timed_endpoints,39810
fpt_top_1200-eco,wire_length_um,291647
