name,figure,value
stim,bench_drop_cycles,256
stim,bench_first_beat_cycles,8
stim,bench_print_end_ns,610100
stim,bench_print_start_ns,498598
stim,cell_area_um2,486365
stim,core_area_um2,4.14197e+06
stim,die_area_um2,4.18755e+06
stim,hold_slack_ns,-1.68705
stim,period_ns,12.8
stim,power_mw,91.9812
stim,setup_slack_ns,-0.880629
stim,synth_cells,34502
stim,wire_length_um,3.63021e+06
