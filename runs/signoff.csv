name,figure,value
dvt_tile,bench_event_cycles,463
dvt_tile,bench_jet_latency_cycles,58
dvt_tile,cell_area_um2,2568.24
dvt_tile,core_area_um2,4488.12
dvt_tile,die_area_um2,4799.78
dvt_tile,excepted_endpoints,0
dvt_tile,exceptions,4
dvt_tile,hold_slack_ns,0.013011
dvt_tile,period_ns,0.891
dvt_tile,power_mw,6.48495
dvt_tile,setup_slack_ns,0.030345
dvt_tile,synth_cells,17186
dvt_tile,timed_endpoints,6482
dvt_tile,wire_length_um,59023
dvt_top,bench_event_cycles,463
dvt_top,bench_jet_latency_cycles,58
dvt_top,cell_area_um2,2615.9
dvt_top,core_area_um2,70739.8
dvt_top,die_area_um2,73772.5
dvt_top,excepted_endpoints,976
dvt_top,exceptions,12
dvt_top,hold_slack_ns,0.008327
dvt_top,max_delays_ns,6.673
dvt_top,period_ns,0.891
dvt_top,power_mw,135.581
dvt_top,setup_slack_ns,0.029182
dvt_top,synth_cells,13671
dvt_top,timed_endpoints,15588
dvt_top,wire_length_um,141724
