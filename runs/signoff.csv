name,figure,value
brodick_cfr,bench_cycles_per_block,512
brodick_cfr,bench_in_ready_low_max,0
brodick_cfr,bench_mbist_cycles,103121
brodick_cfr,bench_source_backlog_max,1
brodick_cfr,cell_area_um2,9331.77
brodick_cfr,core_area_um2,24290.4
brodick_cfr,die_area_um2,25675.6
brodick_cfr,excepted_endpoints,412
brodick_cfr,exceptions,15
brodick_cfr,hold_slack_ns,0.008776
brodick_cfr,max_delays_ns,18.9412
brodick_cfr,period_ns,0.941176
brodick_cfr,power_mw,42.9283
brodick_cfr,setup_slack_ns,0.032423
brodick_cfr,synth_cells,57603
brodick_cfr,timed_endpoints,96832
brodick_cfr,wire_length_um,309463
