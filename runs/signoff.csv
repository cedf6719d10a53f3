name,figure,value
flores_udp,bench_copy_gbps,217.6
flores_udp,bench_first_request_cycles,11
flores_udp,cell_area_um2,3572.01
flores_udp,core_area_um2,27589
flores_udp,die_area_um2,28354.7
flores_udp,excepted_endpoints,1823
flores_udp,exceptions,32
flores_udp,hold_slack_ns,0.005522
flores_udp,max_delays_ns,1.176
flores_udp,period_ns,1.176
flores_udp,power_mw,61.8274
flores_udp,setup_slack_ns,0.013736
flores_udp,synth_cells,24189
flores_udp,timed_endpoints,41816
flores_udp,wire_length_um,250565
flores_udp_eco,bench_copy_gbps,217.6
flores_udp_eco,bench_first_request_cycles,11
flores_udp_eco,cell_area_um2,3597.12
flores_udp_eco,core_area_um2,27589
flores_udp_eco,die_area_um2,28354.7
flores_udp_eco,excepted_endpoints,1825
flores_udp_eco,exceptions,32
flores_udp_eco,hold_slack_ns,0.003158
flores_udp_eco,max_delays_ns,1.176
flores_udp_eco,period_ns,1.176
flores_udp_eco,power_mw,61.854
flores_udp_eco,setup_slack_ns,0.007733
flores_udp_eco,synth_cells,24180
flores_udp_eco,timed_endpoints,41821
flores_udp_eco,wire_length_um,246970
udp_copy,bench_copy_gbps,217.6
udp_copy,bench_first_request_cycles,11
udp_copy,cell_area_um2,7418.84
udp_copy,core_area_um2,15091.9
udp_copy,die_area_um2,15702.3
udp_copy,excepted_endpoints,0
udp_copy,exceptions,4
udp_copy,hold_slack_ns,0.007387
udp_copy,period_ns,1.176
udp_copy,power_mw,15.049
udp_copy,setup_slack_ns,0.00557
udp_copy,synth_cells,41253
udp_copy,timed_endpoints,63476
udp_copy,wire_length_um,339578
