name,figure,value
eboli_prach,bench_finish_ns,321978
eboli_prach,bench_long_transform_cycles,13472
eboli_prach,bench_short_transform_cycles,2948
eboli_prach,bench_stop_recovery_cycles,10659
eboli_prach,cell_area_um2,1.07509e+06
eboli_prach,core_area_um2,8.16956e+06
eboli_prach,die_area_um2,8.29341e+06
eboli_prach,excepted_endpoints,3590
eboli_prach,exceptions,8
eboli_prach,hold_slack_ns,0.020228
eboli_prach,max_delays_ns,88.276
eboli_prach,period_ns,12
eboli_prach,power_mw,193.884
eboli_prach,setup_slack_ns,0.104119
eboli_prach,synth_cells,74595
eboli_prach,timed_endpoints,74761
eboli_prach,wire_length_um,5.9736e+06
