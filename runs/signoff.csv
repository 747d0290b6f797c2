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
ldpc_engine,cell_area_um2,5325.74
ldpc_engine,core_area_um2,16334.7
ldpc_engine,die_area_um2,16334.7
ldpc_engine,excepted_endpoints,4
ldpc_engine,exceptions,6
ldpc_engine,hold_slack_ns,0.006395
ldpc_engine,period_ns,1
ldpc_engine,power_mw,32.7059
ldpc_engine,setup_slack_ns,0.09515
ldpc_engine,synth_cells,30030
ldpc_engine,timed_endpoints,32152
ldpc_engine,wire_length_um,313422
ancud_ldpc,bench_codeword_overhead_cycles,0
ancud_ldpc,bench_cycles,10239
ancud_ldpc,bench_engines,8
ancud_ldpc,bench_r12_codeword_cycles,1720
ancud_ldpc,bench_r12_codewords_per_second,4.65116e+06
ancud_ldpc,bench_r12_iteration_cycles,215
ancud_ldpc,bench_r56_codeword_cycles,1089
ancud_ldpc,bench_r56_codewords_per_second,7.34619e+06
ancud_ldpc,bench_r56_iteration_cycles,123
ancud_ldpc,bench_r56_sweep_cycles,105
ancud_ldpc,bench_sustained_end_ns,9509
ancud_ldpc,bench_sustained_start_ns,2998
ancud_ldpc,cell_area_um2,4227.54
ancud_ldpc,core_area_um2,157757
ancud_ldpc,die_area_um2,157757
ancud_ldpc,excepted_endpoints,522
ancud_ldpc,exceptions,12
ancud_ldpc,hold_slack_ns,0.008302
ancud_ldpc,max_delays_ns,1
ancud_ldpc,period_ns,1
ancud_ldpc,power_mw,266.515
ancud_ldpc,setup_slack_ns,0.018741
ancud_ldpc,synth_cells,15335
ancud_ldpc,timed_endpoints,33350
ancud_ldpc,wire_length_um,548714
ancud_ldpc-eco,bench_codeword_overhead_cycles,0
ancud_ldpc-eco,bench_cycles,10239
ancud_ldpc-eco,bench_engines,8
ancud_ldpc-eco,bench_r12_codeword_cycles,1720
ancud_ldpc-eco,bench_r12_codewords_per_second,4.65116e+06
ancud_ldpc-eco,bench_r12_iteration_cycles,215
ancud_ldpc-eco,bench_r56_codeword_cycles,1089
ancud_ldpc-eco,bench_r56_codewords_per_second,7.34619e+06
ancud_ldpc-eco,bench_r56_iteration_cycles,123
ancud_ldpc-eco,bench_r56_sweep_cycles,105
ancud_ldpc-eco,bench_sustained_end_ns,9509
ancud_ldpc-eco,bench_sustained_start_ns,2998
ancud_ldpc-eco,cell_area_um2,4227.54
ancud_ldpc-eco,core_area_um2,157757
ancud_ldpc-eco,die_area_um2,157757
ancud_ldpc-eco,excepted_endpoints,522
ancud_ldpc-eco,exceptions,12
ancud_ldpc-eco,hold_slack_ns,0.008302
ancud_ldpc-eco,max_delays_ns,1
ancud_ldpc-eco,period_ns,1
ancud_ldpc-eco,power_mw,266.517
ancud_ldpc-eco,setup_slack_ns,0.018741
ancud_ldpc-eco,synth_cells,15380
ancud_ldpc-eco,timed_endpoints,33354
ancud_ldpc-eco,wire_length_um,548727
ancud_ldpc6,bench_codeword_overhead_cycles,0
ancud_ldpc6,bench_cycles,13515
ancud_ldpc6,bench_engines,6
ancud_ldpc6,bench_r12_codeword_cycles,1720
ancud_ldpc6,bench_r12_codewords_per_second,3.48837e+06
ancud_ldpc6,bench_r12_iteration_cycles,215
ancud_ldpc6,bench_r56_codeword_cycles,1089
ancud_ldpc6,bench_r56_codewords_per_second,5.50964e+06
ancud_ldpc6,bench_r56_iteration_cycles,123
ancud_ldpc6,bench_r56_sweep_cycles,105
ancud_ldpc6,bench_sustained_end_ns,11300
ancud_ldpc6,bench_sustained_start_ns,2868
ancud_ldpc6,cell_area_um2,3668.5
ancud_ldpc6,core_area_um2,117893
ancud_ldpc6,die_area_um2,117893
ancud_ldpc6,excepted_endpoints,513
ancud_ldpc6,exceptions,12
ancud_ldpc6,hold_slack_ns,0.005729
ancud_ldpc6,max_delays_ns,1
ancud_ldpc6,period_ns,1
ancud_ldpc6,power_mw,200.278
ancud_ldpc6,setup_slack_ns,0.036473
ancud_ldpc6,synth_cells,13758
ancud_ldpc6,timed_endpoints,29026
ancud_ldpc6,wire_length_um,429525
ldpc_engine_g11,bench_codeword_overhead_cycles,0
ldpc_engine_g11,bench_cycles,10272
ldpc_engine_g11,bench_engines,8
ldpc_engine_g11,bench_r12_codeword_cycles,1720
ldpc_engine_g11,bench_r12_codewords_per_second,5.11679e+06
ldpc_engine_g11,bench_r12_iteration_cycles,215
ldpc_engine_g11,bench_r56_codeword_cycles,1089
ldpc_engine_g11,bench_r56_codewords_per_second,8.08162e+06
ldpc_engine_g11,bench_r56_iteration_cycles,123
ldpc_engine_g11,bench_r56_limit9_codeword_cycles,1212
ldpc_engine_g11,bench_r56_limit9_codewords_per_second,7.26145e+06
ldpc_engine_g11,bench_r56_limit9_iteration_cycles,123
ldpc_engine_g11,bench_r56_limit9_overhead_cycles,0
ldpc_engine_g11,bench_r56_sweep_cycles,105
ldpc_engine_g11,bench_sustained_end_ns,8662
ldpc_engine_g11,bench_sustained_start_ns,2744
ldpc_engine_g11,cell_area_um2,5367.26
ldpc_engine_g11,core_area_um2,16334.7
ldpc_engine_g11,die_area_um2,16334.7
ldpc_engine_g11,excepted_endpoints,4
ldpc_engine_g11,exceptions,6
ldpc_engine_g11,hold_slack_ns,0.008276
ldpc_engine_g11,period_ns,0.909
ldpc_engine_g11,power_mw,36.1583
ldpc_engine_g11,setup_slack_ns,0.01986
ldpc_engine_g11,synth_cells,30114
ldpc_engine_g11,timed_endpoints,32152
ldpc_engine_g11,wire_length_um,312453
ancud_ldpc_g11,bench_codeword_overhead_cycles,0
ancud_ldpc_g11,bench_cycles,10272
ancud_ldpc_g11,bench_engines,8
ancud_ldpc_g11,bench_r12_codeword_cycles,1720
ancud_ldpc_g11,bench_r12_codewords_per_second,5.11679e+06
ancud_ldpc_g11,bench_r12_iteration_cycles,215
ancud_ldpc_g11,bench_r56_codeword_cycles,1089
ancud_ldpc_g11,bench_r56_codewords_per_second,8.08162e+06
ancud_ldpc_g11,bench_r56_iteration_cycles,123
ancud_ldpc_g11,bench_r56_limit9_codeword_cycles,1212
ancud_ldpc_g11,bench_r56_limit9_codewords_per_second,7.26145e+06
ancud_ldpc_g11,bench_r56_limit9_iteration_cycles,123
ancud_ldpc_g11,bench_r56_limit9_overhead_cycles,0
ancud_ldpc_g11,bench_r56_sweep_cycles,105
ancud_ldpc_g11,bench_sustained_end_ns,8662
ancud_ldpc_g11,bench_sustained_start_ns,2744
ancud_ldpc_g11,cell_area_um2,4333.66
ancud_ldpc_g11,core_area_um2,157757
ancud_ldpc_g11,die_area_um2,157757
ancud_ldpc_g11,excepted_endpoints,522
ancud_ldpc_g11,exceptions,12
ancud_ldpc_g11,hold_slack_ns,0.00727
ancud_ldpc_g11,max_delays_ns,0.909
ancud_ldpc_g11,period_ns,0.909
ancud_ldpc_g11,power_mw,295.204
ancud_ldpc_g11,setup_slack_ns,-0.031058
ancud_ldpc_g11,synth_cells,15358
ancud_ldpc_g11,timed_endpoints,33354
ancud_ldpc_g11,wire_length_um,551627
ancud_ldpc-fix,bench_codeword_overhead_cycles,0
ancud_ldpc-fix,bench_cycles,10239
ancud_ldpc-fix,bench_engines,8
ancud_ldpc-fix,bench_r12_codeword_cycles,1720
ancud_ldpc-fix,bench_r12_codewords_per_second,4.65116e+06
ancud_ldpc-fix,bench_r12_iteration_cycles,215
ancud_ldpc-fix,bench_r56_codeword_cycles,1089
ancud_ldpc-fix,bench_r56_codewords_per_second,7.34619e+06
ancud_ldpc-fix,bench_r56_iteration_cycles,123
ancud_ldpc-fix,bench_r56_sweep_cycles,105
ancud_ldpc-fix,bench_sustained_end_ns,9509
ancud_ldpc-fix,bench_sustained_start_ns,2998
ancud_ldpc-fix,cell_area_um2,4212.1
ancud_ldpc-fix,core_area_um2,157757
ancud_ldpc-fix,die_area_um2,157757
ancud_ldpc-fix,excepted_endpoints,522
ancud_ldpc-fix,exceptions,12
ancud_ldpc-fix,hold_slack_ns,0.007898
ancud_ldpc-fix,max_delays_ns,1
ancud_ldpc-fix,period_ns,1
ancud_ldpc-fix,power_mw,266.646
ancud_ldpc-fix,setup_slack_ns,0.0101
ancud_ldpc-fix,synth_cells,15377
ancud_ldpc-fix,timed_endpoints,33358
ancud_ldpc-fix,wire_length_um,551371
