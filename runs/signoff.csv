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
