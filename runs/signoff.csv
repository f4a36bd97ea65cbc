name,figure,value
eboli_prach,bench_finish_ns,321978
eboli_prach,bench_long_transform_cycles,13472
eboli_prach,bench_short_transform_cycles,2948
eboli_prach,bench_stop_recovery_cycles,10659
eboli_prach,cell_area_um2,1.08728e+06
eboli_prach,core_area_um2,8.16956e+06
eboli_prach,die_area_um2,8.29341e+06
eboli_prach,excepted_endpoints,4314
eboli_prach,exceptions,8
eboli_prach,hold_slack_ns,0.038045
eboli_prach,max_delays_ns,88.276
eboli_prach,period_ns,12
eboli_prach,power_mw,195.965
eboli_prach,setup_slack_ns,-1.25594
eboli_prach,synth_cells,75692
eboli_prach,timed_endpoints,74682
eboli_prach,wire_length_um,6.30984e+06
