name,figure,value
nfc_channel,bench_cmd_latency_cycles,5
nfc_channel,bench_page_cycles,5184
nfc_channel,cell_area_um2,471102
nfc_channel,core_area_um2,1.3309e+06
nfc_channel,die_area_um2,1.38439e+06
nfc_channel,excepted_endpoints,3644
nfc_channel,exceptions,10
nfc_channel,hold_slack_ns,0.020521
nfc_channel,max_delays_ns,8.51
nfc_channel,period_ns,8.51
nfc_channel,power_mw,26.7715
nfc_channel,setup_slack_ns,0.803986
nfc_channel,synth_cells,23024
nfc_channel,timed_endpoints,19746
nfc_channel,wire_length_um,1.36711e+06
