name,figure,value
bae_channel,bench_cycles,6562
bae_channel,bench_samples_per_cycle,4
bae_channel,cell_area_um2,411375
bae_channel,core_area_um2,1.1026e+06
bae_channel,die_area_um2,1.12096e+06
bae_channel,excepted_endpoints,0
bae_channel,exceptions,5
bae_channel,hold_slack_ns,0.037221
bae_channel,period_ns,8.333
bae_channel,power_mw,23.1604
bae_channel,setup_slack_ns,0.41481
bae_channel,synth_cells,22795
bae_channel,timed_endpoints,14691
bae_channel,wire_length_um,1.12424e+06
