name,figure,value
rdoq_engine,bench_coefs_per_cycle,13.62
rdoq_engine,bench_cycles,45741
rdoq_engine,bench_mixed_coefs_per_cycle,13.55
rdoq_engine,cell_area_um2,15788.9
rdoq_engine,core_area_um2,26806.7
rdoq_engine,die_area_um2,27518.6
rdoq_engine,excepted_endpoints,0
rdoq_engine,exceptions,2
rdoq_engine,hold_slack_ns,0.006779
rdoq_engine,period_ns,1.111
rdoq_engine,power_mw,42.9809
rdoq_engine,setup_slack_ns,0.000811
rdoq_engine,synth_cells,89523
rdoq_engine,timed_endpoints,75490
rdoq_engine,wire_length_um,662837
tobol_rdoq,bench_coefs_per_cycle,13.62
tobol_rdoq,bench_cycles,45741
tobol_rdoq,bench_mixed_coefs_per_cycle,13.55
tobol_rdoq,cell_area_um2,4701.07
tobol_rdoq,core_area_um2,167570
tobol_rdoq,die_area_um2,169361
tobol_rdoq,excepted_endpoints,606
tobol_rdoq,exceptions,19
tobol_rdoq,hold_slack_ns,0.01314
tobol_rdoq,max_delays_ns,1.111
tobol_rdoq,period_ns,1.111
tobol_rdoq,power_mw,275.675
tobol_rdoq,setup_slack_ns,0.002389
tobol_rdoq,synth_cells,24891
tobol_rdoq,timed_endpoints,29154
tobol_rdoq,wire_length_um,542634
