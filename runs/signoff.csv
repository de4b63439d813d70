name,figure,value
acq_engine,bench_block_cycles,20524
acq_engine,cell_area_um2,843139
acq_engine,core_area_um2,5.11783e+06
acq_engine,die_area_um2,5.21931e+06
acq_engine,excepted_endpoints,520
acq_engine,exceptions,24
acq_engine,hold_slack_ns,0.052851
acq_engine,max_delays_ns,121.09
acq_engine,period_ns,10
acq_engine,power_mw,5.87301
acq_engine,setup_slack_ns,0.201163
acq_engine,synth_cells,46067
acq_engine,timed_endpoints,28066
acq_engine,wire_length_um,2.24025e+06
