name,figure,value
shiso_ec,bench_afe_restarts,22
shiso_ec,bench_core_restarts,24
shiso_ec,bench_sample_cycles,26.996
shiso_ec,bench_sample_latency,49
shiso_ec,bench_tone_latency,8
shiso_ec,bench_update_cycles,18733
shiso_ec,cell_area_um2,1.42021e+06
shiso_ec,core_area_um2,2.91228e+06
shiso_ec,die_area_um2,3.01699e+06
shiso_ec,excepted_endpoints,532
shiso_ec,exceptions,18
shiso_ec,hold_slack_ns,0.042529
shiso_ec,max_delays_ns,56.639
shiso_ec,period_ns,8.333
shiso_ec,power_mw,42.9132
shiso_ec,setup_slack_ns,0.128481
shiso_ec,synth_cells,118495
shiso_ec,timed_endpoints,53653
shiso_ec,wire_length_um,5.02163e+06
shiso_ec_eco,bench_afe_restarts,22
shiso_ec_eco,bench_core_restarts,24
shiso_ec_eco,bench_sample_cycles,26.996
shiso_ec_eco,bench_sample_latency,49
shiso_ec_eco,bench_tone_latency,8
shiso_ec_eco,bench_update_cycles,18780
shiso_ec_eco,cell_area_um2,1.43876e+06
shiso_ec_eco,core_area_um2,2.91228e+06
shiso_ec_eco,die_area_um2,3.01699e+06
shiso_ec_eco,excepted_endpoints,546
shiso_ec_eco,exceptions,18
shiso_ec_eco,hold_slack_ns,0.034757
shiso_ec_eco,max_delays_ns,56.639
shiso_ec_eco,period_ns,8.333
shiso_ec_eco,power_mw,48.7602
shiso_ec_eco,setup_slack_ns,0.148306
shiso_ec_eco,synth_cells,118091
shiso_ec_eco,timed_endpoints,53444
shiso_ec_eco,wire_length_um,5.20905e+06
