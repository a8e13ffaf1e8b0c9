name,figure,value
tsn_controller,bench_gate_open_latency_ns,816.1
tsn_controller,bench_line_rate_pct,100
tsn_controller,bench_shaper_quarter_share_pct,23.4
tsn_controller,cell_area_um2,2.77987e+06
tsn_controller,core_area_um2,6.63635e+06
tsn_controller,die_area_um2,6.74983e+06
tsn_controller,excepted_endpoints,54136
tsn_controller,exceptions,30
tsn_controller,hold_slack_ns,0.076646
tsn_controller,max_delays_ns,8.51
tsn_controller,multicycles,-1
tsn_controller,period_ns,8.51
tsn_controller,power_mw,55.6794
tsn_controller,setup_slack_ns,0.064338
tsn_controller,synth_cells,105154
tsn_controller,timed_endpoints,165317
tsn_controller,wire_length_um,9.08168e+06
