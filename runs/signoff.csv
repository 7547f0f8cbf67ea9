name,figure,value
brodick_cfr,bench_cycles_per_block,512
brodick_cfr,bench_in_ready_low_max,0
brodick_cfr,bench_mbist_cycles,103121
brodick_cfr,bench_source_backlog_max,1
brodick_cfr,cell_area_um2,9383.97
brodick_cfr,core_area_um2,24290.4
brodick_cfr,die_area_um2,25675.6
brodick_cfr,excepted_endpoints,412
brodick_cfr,exceptions,15
brodick_cfr,hold_slack_ns,0.009303
brodick_cfr,max_delays_ns,18.9412
brodick_cfr,period_ns,0.941176
brodick_cfr,power_mw,38.6183
brodick_cfr,setup_slack_ns,0.123684
brodick_cfr,synth_cells,54506
brodick_cfr,timed_endpoints,97818
brodick_cfr,wire_length_um,336239
brodick_cfr_1250,bench_cycles_per_block,512
brodick_cfr_1250,bench_in_ready_low_max,0
brodick_cfr_1250,bench_mbist_cycles,103120
brodick_cfr_1250,bench_source_backlog_max,1
brodick_cfr_1250,cell_area_um2,9383.97
brodick_cfr_1250,core_area_um2,24290.4
brodick_cfr_1250,die_area_um2,25675.6
brodick_cfr_1250,excepted_endpoints,412
brodick_cfr_1250,exceptions,15
brodick_cfr_1250,hold_slack_ns,0.009303
brodick_cfr_1250,max_delays_ns,18.8
brodick_cfr_1250,period_ns,0.8
brodick_cfr_1250,power_mw,45.4226
brodick_cfr_1250,setup_slack_ns,0.01725
brodick_cfr_1250,synth_cells,54506
brodick_cfr_1250,timed_endpoints,97818
brodick_cfr_1250,wire_length_um,336239
