name,figure,value
irc_band,bench_cycles,12076
irc_band,bench_throughput_mbps,12800
irc_band,cell_area_um2,363760
irc_band,core_area_um2,1.17654e+06
irc_band,die_area_um2,1.2234e+06
irc_band,excepted_endpoints,0
irc_band,exceptions,2
irc_band,hold_slack_ns,0.075224
irc_band,period_ns,10
irc_band,power_mw,17.0225
irc_band,setup_slack_ns,0.083242
irc_band,synth_cells,26944
irc_band,timed_endpoints,10094
irc_band,wire_length_um,1.34125e+06
irc_top,bench_cycles,12076
irc_top,bench_throughput_mbps,12800
irc_top,cell_area_um2,533869
irc_top,core_area_um2,7.26367e+06
irc_top,die_area_um2,7.39793e+06
irc_top,excepted_endpoints,6874
irc_top,exceptions,10
irc_top,hold_slack_ns,0.069866
irc_top,max_delays_ns,10
irc_top,period_ns,10
irc_top,power_mw,94.4097
irc_top,setup_slack_ns,-0.566379
irc_top,synth_cells,23594
irc_top,timed_endpoints,22288
irc_top,wire_length_um,2.61766e+06
