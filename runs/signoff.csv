name,figure,value
dvt_tile,bench_event_cycles,463
dvt_tile,bench_jet_latency_cycles,58
dvt_tile,cell_area_um2,2492.77
dvt_tile,core_area_um2,4313.35
dvt_tile,die_area_um2,4618.94
dvt_tile,excepted_endpoints,0
dvt_tile,exceptions,4
dvt_tile,hold_slack_ns,0.003621
dvt_tile,period_ns,0.891
dvt_tile,power_mw,6.39998
dvt_tile,setup_slack_ns,0.056886
dvt_tile,synth_cells,17186
dvt_tile,timed_endpoints,6482
dvt_tile,wire_length_um,59743.3
dvt_top,bench_event_cycles,463
dvt_top,bench_jet_latency_cycles,58
dvt_top,cell_area_um2,2415.85
dvt_top,core_area_um2,57276.8
dvt_top,die_area_um2,60171.3
dvt_top,excepted_endpoints,990
dvt_top,exceptions,12
dvt_top,hold_slack_ns,0.008707
dvt_top,max_delays_ns,6.673
dvt_top,period_ns,0.891
dvt_top,power_mw,134.985
dvt_top,setup_slack_ns,0.036848
dvt_top,synth_cells,13895
dvt_top,timed_endpoints,15592
dvt_top,wire_length_um,135272
