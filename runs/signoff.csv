name,figure,value
galley_me,bench_block_cycles,48.65
galley_me,bench_cycles,47827
galley_me,bench_idle_end_ns,7298
galley_me,bench_idle_start_ns,2298
galley_me,bench_slot_cycles,48
galley_me,bench_workload_end_ns,59528
galley_me,bench_workload_start_ns,1598
galley_me,cell_area_um2,16934.7
galley_me,core_area_um2,75797
galley_me,die_area_um2,78260.5
galley_me,excepted_endpoints,960
galley_me,exceptions,14
galley_me,hold_slack_ns,0.007946
galley_me,max_delays_ns,1.25
galley_me,period_ns,1.25
galley_me,power_mw,159.482
galley_me,setup_slack_ns,0.076063
galley_me,synth_cells,93029
galley_me,timed_endpoints,87110
galley_me,wire_length_um,1.14317e+06
