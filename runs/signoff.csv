name,figure,value
stim,bench_drop_cycles,256
stim,bench_first_beat_cycles,8
stim,bench_print_end_ns,610100
stim,bench_print_start_ns,498598
stim,cell_area_um2,498419
stim,core_area_um2,4.14197e+06
stim,die_area_um2,4.18755e+06
stim,excepted_endpoints,1392
stim,exceptions,20
stim,hold_slack_ns,0.062223
stim,max_delays_ns,12.8
stim,period_ns,12.8
stim,power_mw,89.8001
stim,setup_slack_ns,0.116591
stim,synth_cells,34487
stim,timed_endpoints,21837
stim,wire_length_um,3.4971e+06
