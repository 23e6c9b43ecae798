name,figure,value
etdfe_chain,bench_cycles,55508
etdfe_chain,bench_latency_max_cycles,48
etdfe_chain,bench_point_cycles,1024
etdfe_chain,bench_refit_cycles,2284
etdfe_chain,bench_sustained_samples_per_kcycle,1000
etdfe_chain,cell_area_um2,6941.2
etdfe_chain,core_area_um2,17052.8
etdfe_chain,die_area_um2,17819.1
etdfe_chain,excepted_endpoints,0
etdfe_chain,exceptions,2
etdfe_chain,hold_slack_ns,0.012543
etdfe_chain,period_ns,1
etdfe_chain,power_mw,65.1427
etdfe_chain,setup_slack_ns,0.000309
etdfe_chain,synth_cells,45675
etdfe_chain,timed_endpoints,22070
etdfe_chain,wire_length_um,251724
etdfe_top,bench_cycles,55508
etdfe_top,bench_latency_max_cycles,48
etdfe_top,bench_point_cycles,1024
etdfe_top,bench_refit_cycles,2284
etdfe_top,bench_sustained_samples_per_kcycle,1000
etdfe_top,cell_area_um2,11088.2
etdfe_top,core_area_um2,56044.9
etdfe_top,die_area_um2,57135.5
etdfe_top,excepted_endpoints,8
etdfe_top,exceptions,6
etdfe_top,hold_slack_ns,0.013803
etdfe_top,max_delays_ns,1
etdfe_top,period_ns,1
etdfe_top,power_mw,135.827
etdfe_top,setup_slack_ns,0.005543
etdfe_top,synth_cells,71357
etdfe_top,timed_endpoints,42286
etdfe_top,wire_length_um,495282
