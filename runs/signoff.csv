name,figure,value
acq_engine,bench_block_cycles,20524
acq_engine,cell_area_um2,818706
acq_engine,core_area_um2,5.11783e+06
acq_engine,die_area_um2,5.21931e+06
acq_engine,excepted_endpoints,520
acq_engine,exceptions,24
acq_engine,hold_slack_ns,0.053075
acq_engine,max_delays_ns,121.09
acq_engine,period_ns,10
acq_engine,power_mw,5.79344
acq_engine,setup_slack_ns,0.096296
acq_engine,synth_cells,37060
acq_engine,timed_endpoints,28080
acq_engine,wire_length_um,2.27419e+06
acq_engine_eco,bench_block_cycles,20524
acq_engine_eco,cell_area_um2,844750
acq_engine_eco,core_area_um2,5.11783e+06
acq_engine_eco,die_area_um2,5.21931e+06
acq_engine_eco,excepted_endpoints,520
acq_engine_eco,exceptions,24
acq_engine_eco,hold_slack_ns,0.052808
acq_engine_eco,max_delays_ns,121.09
acq_engine_eco,period_ns,10
acq_engine_eco,power_mw,5.88416
acq_engine_eco,setup_slack_ns,0.163482
acq_engine_eco,synth_cells,46156
acq_engine_eco,timed_endpoints,28078
acq_engine_eco,wire_length_um,2.25543e+06
