name,figure,value
rdoq_engine,bench_coefs_per_cycle,11.02
rdoq_engine,bench_cycles,33149
rdoq_engine,cell_area_um2,14139.1
rdoq_engine,core_area_um2,26806.7
rdoq_engine,die_area_um2,27518.6
rdoq_engine,excepted_endpoints,0
rdoq_engine,exceptions,2
rdoq_engine,hold_slack_ns,-0.010687
rdoq_engine,period_ns,1.111
rdoq_engine,power_mw,35.8628
rdoq_engine,setup_slack_ns,-0.062712
rdoq_engine,synth_cells,82150
rdoq_engine,timed_endpoints,64964
rdoq_engine,wire_length_um,611708
