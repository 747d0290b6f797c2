name,figure,value
ldpc_engine,bench_codeword_overhead_cycles,0
ldpc_engine,bench_cycles,10239
ldpc_engine,bench_engines,8
ldpc_engine,bench_r12_codeword_cycles,1720
ldpc_engine,bench_r12_codewords_per_second,4.65116e+06
ldpc_engine,bench_r12_iteration_cycles,215
ldpc_engine,bench_r56_codeword_cycles,1089
ldpc_engine,bench_r56_codewords_per_second,7.34619e+06
ldpc_engine,bench_r56_iteration_cycles,123
ldpc_engine,bench_r56_sweep_cycles,105
ldpc_engine,bench_sustained_end_ns,9509
ldpc_engine,bench_sustained_start_ns,2998
ldpc_engine,cell_area_um2,5572.81
ldpc_engine,core_area_um2,16334.7
ldpc_engine,die_area_um2,16334.7
ldpc_engine,excepted_endpoints,4
ldpc_engine,exceptions,6
ldpc_engine,hold_slack_ns,0.00684
ldpc_engine,period_ns,1
ldpc_engine,power_mw,32.91
ldpc_engine,setup_slack_ns,0.055294
ldpc_engine,synth_cells,30030
ldpc_engine,timed_endpoints,32152
ldpc_engine,wire_length_um,308392
