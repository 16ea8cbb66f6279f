name,figure,value
ldpc_engine,bench_iteration_cycles,304
ldpc_engine,cell_area_um2,13098.9
ldpc_engine,core_area_um2,43941.9
ldpc_engine,die_area_um2,45886.3
ldpc_engine,excepted_endpoints,720
ldpc_engine,exceptions,11
ldpc_engine,hold_slack_ns,0.00591
ldpc_engine,max_delays_ns,0.625
ldpc_engine,period_ns,0.625
ldpc_engine,power_mw,264.776
ldpc_engine,setup_slack_ns,0.019639
ldpc_engine,synth_cells,69857
ldpc_engine,timed_endpoints,83390
ldpc_engine,wire_length_um,896171
