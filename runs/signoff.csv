name,figure,value
fanon_wme,bench_beat_rate_pct,100
fanon_wme,bench_beat_rate_round_trip_pct,100
fanon_wme,bench_write_interval_cycles,2
fanon_wme,cell_area_um2,27373.4
fanon_wme,core_area_um2,71319.8
fanon_wme,die_area_um2,74130.4
fanon_wme,excepted_endpoints,616
fanon_wme,exceptions,8
fanon_wme,hold_slack_ns,0.001587
fanon_wme,max_delays_ns,0.68
fanon_wme,period_ns,0.68
fanon_wme,power_mw,303.761
fanon_wme,setup_slack_ns,0
fanon_wme,synth_cells,121633
fanon_wme,timed_endpoints,447765
fanon_wme,wire_length_um,2.24869e+06
