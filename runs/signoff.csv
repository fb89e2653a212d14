name,figure,value
txe,bench_cycles_per_packet,1.836
txe,bench_doorbell_to_command_cycles,11
txe,bench_one_packet_grant_cycles_per_packet,12.557
txe,cell_area_um2,22812.1
txe,core_area_um2,63010.8
txe,die_area_um2,65260.5
txe,excepted_endpoints,352
txe,exceptions,14
txe,hold_slack_ns,0.008061
txe,max_delays_ns,1.12
txe,period_ns,1.12
txe,power_mw,117.198
txe,setup_slack_ns,0.005628
txe,synth_cells,139857
txe,timed_endpoints,126806
txe,wire_length_um,1.49687e+06
