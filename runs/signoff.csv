name,figure,value
irc_band,bench_cycles,12076
irc_band,bench_throughput_mbps,12800
irc_band,cell_area_um2,376780
irc_band,core_area_um2,1.17758e+06
irc_band,die_area_um2,1.22486e+06
irc_band,excepted_endpoints,0
irc_band,exceptions,2
irc_band,hold_slack_ns,0.071688
irc_band,period_ns,10
irc_band,power_mw,17.9208
irc_band,setup_slack_ns,0.236884
irc_band,synth_cells,26944
irc_band,timed_endpoints,10430
irc_band,wire_length_um,1.39328e+06
irc_top,bench_cycles,12076
irc_top,bench_throughput_mbps,12800
irc_top,cell_area_um2,551068
irc_top,core_area_um2,6.37267e+06
irc_top,die_area_um2,6.49888e+06
irc_top,excepted_endpoints,7148
irc_top,exceptions,10
irc_top,hold_slack_ns,0.085992
irc_top,max_delays_ns,10
irc_top,period_ns,10
irc_top,power_mw,96.3491
irc_top,setup_slack_ns,2.27252
irc_top,synth_cells,23998
irc_top,timed_endpoints,22918
irc_top,wire_length_um,2.25395e+06
irc_top_eco,bench_cycles,12076
irc_top_eco,bench_throughput_mbps,12800
irc_top_eco,cell_area_um2,497481
irc_top_eco,core_area_um2,6.37267e+06
irc_top_eco,die_area_um2,6.49888e+06
irc_top_eco,excepted_endpoints,6936
irc_top_eco,exceptions,10
irc_top_eco,hold_slack_ns,0.082124
irc_top_eco,max_delays_ns,10
irc_top_eco,period_ns,10
irc_top_eco,power_mw,87.0333
irc_top_eco,setup_slack_ns,2.15385
irc_top_eco,synth_cells,23999
irc_top_eco,timed_endpoints,22477
irc_top_eco,wire_length_um,2.16566e+06
