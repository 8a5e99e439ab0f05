name,figure,value
erb,bench_append_latency,7
erb,bench_egress_words_per_cycle,1
erb,bench_ingress_words_per_cycle,1
erb,cell_area_um2,814522
erb,core_area_um2,8.57962e+06
erb,die_area_um2,8.61597e+06
erb,excepted_endpoints,476
erb,exceptions,18
erb,hold_slack_ns,0.049087
erb,max_delays_ns,40.333
erb,period_ns,8.333
erb,power_mw,92.2946
erb,setup_slack_ns,0.186791
erb,synth_cells,25991
erb,timed_endpoints,32284
erb,wire_length_um,3.56894e+06
erb_bank,bench_append_latency,7
erb_bank,bench_egress_words_per_cycle,1
erb_bank,bench_ingress_words_per_cycle,1
erb_bank,cell_area_um2,296785
erb_bank,core_area_um2,1.44248e+06
erb_bank,die_area_um2,1.46542e+06
erb_bank,excepted_endpoints,6
erb_bank,exceptions,6
erb_bank,hold_slack_ns,0.039246
erb_bank,max_delays_ns,4
erb_bank,period_ns,8.333
erb_bank,power_mw,10.8837
erb_bank,setup_slack_ns,0.32064
erb_bank,synth_cells,8057
erb_bank,timed_endpoints,11195
erb_bank,wire_length_um,1.2811e+06
erb_bank_eco,bench_append_latency,7
erb_bank_eco,bench_egress_words_per_cycle,1
erb_bank_eco,bench_ingress_words_per_cycle,1
erb_bank_eco,cell_area_um2,300599
erb_bank_eco,core_area_um2,1.44248e+06
erb_bank_eco,die_area_um2,1.46542e+06
erb_bank_eco,excepted_endpoints,6
erb_bank_eco,exceptions,6
erb_bank_eco,hold_slack_ns,0.041961
erb_bank_eco,max_delays_ns,4
erb_bank_eco,period_ns,8.333
erb_bank_eco,power_mw,11.1789
erb_bank_eco,setup_slack_ns,0.522181
erb_bank_eco,synth_cells,8057
erb_bank_eco,timed_endpoints,11195
erb_bank_eco,wire_length_um,1.35357e+06
erb_eco,bench_append_latency,7
erb_eco,bench_egress_words_per_cycle,1
erb_eco,bench_ingress_words_per_cycle,1
erb_eco,cell_area_um2,816703
erb_eco,core_area_um2,8.57962e+06
erb_eco,die_area_um2,8.61597e+06
erb_eco,excepted_endpoints,476
erb_eco,exceptions,18
erb_eco,hold_slack_ns,0.049019
erb_eco,max_delays_ns,40.333
erb_eco,period_ns,8.333
erb_eco,power_mw,94.3527
erb_eco,setup_slack_ns,0.132673
erb_eco,synth_cells,25991
erb_eco,timed_endpoints,32284
erb_eco,wire_length_um,3.55982e+06
