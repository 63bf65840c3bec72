name,figure,value
stim,bench_drop_cycles,256
stim,bench_first_beat_cycles,8
stim,bench_print_end_ns,610100
stim,bench_print_start_ns,498598
stim,cell_area_um2,507070
stim,core_area_um2,4.13968e+06
stim,die_area_um2,4.18525e+06
stim,excepted_endpoints,1366
stim,exceptions,20
stim,hold_slack_ns,-0.030134
stim,max_delays_ns,12.8
stim,period_ns,12.8
stim,power_mw,94.4171
stim,setup_slack_ns,-0.826041
stim,synth_cells,34155
stim,timed_endpoints,21824
stim,wire_length_um,3.77676e+06
