name,figure,value
channel_pair,bench_cycles,35440
channel_pair,bench_mbist_cycles,10282
channel_pair,bench_reply_cycles,6
channel_pair,bench_trigger_cycles,11
channel_pair,bench_upload_cycles_per_record,4
channel_pair,cell_area_um2,632112
channel_pair,core_area_um2,1.33678e+06
channel_pair,die_area_um2,1.353e+06
channel_pair,excepted_endpoints,11626
channel_pair,exceptions,10
channel_pair,hold_slack_ns,0.094867
channel_pair,max_delays_ns,8.6
channel_pair,period_ns,8
channel_pair,power_mw,42.2225
channel_pair,setup_slack_ns,0.24099
channel_pair,synth_cells,27437
channel_pair,timed_endpoints,61261
channel_pair,wire_length_um,1.67501e+06
elbe_top,bench_cycles,35440
elbe_top,bench_mbist_cycles,10282
elbe_top,bench_reply_cycles,6
elbe_top,bench_trigger_cycles,11
elbe_top,bench_upload_cycles_per_record,4
elbe_top,cell_area_um2,257113
elbe_top,core_area_um2,6.05178e+06
elbe_top,die_area_um2,1.0356e+07
elbe_top,excepted_endpoints,6492
elbe_top,exceptions,23
elbe_top,hold_slack_ns,0.17233
elbe_top,max_delays_ns,8
elbe_top,multicycles,2
elbe_top,period_ns,8
elbe_top,power_mw,211.089
elbe_top,setup_slack_ns,0.282107
elbe_top,synth_cells,8043
elbe_top,timed_endpoints,24982
elbe_top,wire_length_um,987246
