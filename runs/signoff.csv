name,figure,value
nfc,bench_dr5_page_cycles,5183
nfc,bench_page_cycles,5181
nfc,bench_stalled_page_cycles,5173
nfc,cell_area_um2,793003
nfc,core_area_um2,7.43224e+06
nfc,die_area_um2,7.73424e+06
nfc,excepted_endpoints,2971
nfc,exceptions,11
nfc,hold_slack_ns,0.05357
nfc,max_delays_ns,50.51
nfc,period_ns,8.51
nfc,power_mw,132.681
nfc,setup_slack_ns,0.008053
nfc,synth_cells,16704
nfc,timed_endpoints,39185
nfc,wire_length_um,3.83283e+06
nfc-eco,bench_dr5_page_cycles,5183
nfc-eco,bench_page_cycles,5181
nfc-eco,bench_stalled_page_cycles,5173
nfc-eco,cell_area_um2,793003
nfc-eco,core_area_um2,7.43224e+06
nfc-eco,die_area_um2,7.73424e+06
nfc-eco,excepted_endpoints,2971
nfc-eco,exceptions,11
nfc-eco,hold_slack_ns,0.053542
nfc-eco,max_delays_ns,50.51
nfc-eco,period_ns,8.51
nfc-eco,power_mw,132.697
nfc-eco,setup_slack_ns,0.00803
nfc-eco,synth_cells,16672
nfc-eco,timed_endpoints,39185
nfc-eco,wire_length_um,3.83764e+06
nfc_channel,bench_cmd_latency_cycles,5
nfc_channel,bench_page_cycles,5185
nfc_channel,cell_area_um2,483973
nfc_channel,core_area_um2,1.29323e+06
nfc_channel,die_area_um2,1.34628e+06
nfc_channel,excepted_endpoints,4414
nfc_channel,exceptions,9
nfc_channel,hold_slack_ns,0.096988
nfc_channel,max_delays_ns,15.02
nfc_channel,period_ns,8.51
nfc_channel,power_mw,27.0904
nfc_channel,setup_slack_ns,0.173918
nfc_channel,synth_cells,21456
nfc_channel,timed_endpoints,21709
nfc_channel,wire_length_um,1.36123e+06
nfc_channel-eco,bench_cmd_latency_cycles,5
nfc_channel-eco,bench_page_cycles,5185
nfc_channel-eco,cell_area_um2,483973
nfc_channel-eco,core_area_um2,1.29323e+06
nfc_channel-eco,die_area_um2,1.34628e+06
nfc_channel-eco,excepted_endpoints,4414
nfc_channel-eco,exceptions,9
nfc_channel-eco,hold_slack_ns,0.097137
nfc_channel-eco,max_delays_ns,15.02
nfc_channel-eco,period_ns,8.51
nfc_channel-eco,power_mw,27.0911
nfc_channel-eco,setup_slack_ns,0.178955
nfc_channel-eco,synth_cells,21454
nfc_channel-eco,timed_endpoints,21709
nfc_channel-eco,wire_length_um,1.36667e+06
