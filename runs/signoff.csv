name,figure,value
bae_channel,bench_cycles,7044
bae_channel,bench_samples_per_cycle,4
bae_channel,cell_area_um2,413629
bae_channel,core_area_um2,1.01517e+06
bae_channel,die_area_um2,1.0338e+06
bae_channel,excepted_endpoints,0
bae_channel,exceptions,5
bae_channel,hold_slack_ns,0.050093
bae_channel,period_ns,8.333
bae_channel,power_mw,23.1534
bae_channel,setup_slack_ns,0.405383
bae_channel,synth_cells,22795
bae_channel,timed_endpoints,14691
bae_channel,wire_length_um,1.18675e+06
bangor_bae,bench_cycles,7044
bangor_bae,bench_samples_per_cycle,4
bangor_bae,cell_area_um2,1.10984e+06
bangor_bae,core_area_um2,6.43275e+06
bangor_bae,die_area_um2,6.48194e+06
bangor_bae,excepted_endpoints,34
bangor_bae,exceptions,12
bangor_bae,hold_slack_ns,-3.85372
bangor_bae,max_delays_ns,8
bangor_bae,period_ns,8.333
bangor_bae,power_mw,133.278
bangor_bae,setup_slack_ns,-3.61484
bangor_bae,synth_cells,42592
bangor_bae,timed_endpoints,32294
bangor_bae,wire_length_um,6.92433e+06
