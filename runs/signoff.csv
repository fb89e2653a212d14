name,figure,value
txe,bench_cycles_per_packet,2.646
txe,bench_doorbell_to_command_cycles,11
txe,bench_one_packet_grant_cycles_per_packet,14.84
txe,cell_area_um2,21741
txe,core_area_um2,63044
txe,die_area_um2,65292.3
txe,excepted_endpoints,352
txe,exceptions,14
txe,hold_slack_ns,0.001854
txe,max_delays_ns,1.12
txe,period_ns,1.12
txe,power_mw,114.97
txe,setup_slack_ns,-0.056903
txe,synth_cells,127120
txe,timed_endpoints,123120
txe,wire_length_um,1.46077e+06
