name,figure,value
bolus_chip,bench_block_latency_cycles,140767
bolus_chip,bench_cycles,428047
bolus_chip,bench_decode_cycles,9646
bolus_chip,bench_decode_end_ns,2.79988e+06
bolus_chip,bench_decode_start_ns,2.70888e+06
bolus_chip,bench_first_byte_cycles,9699
bolus_chip,bench_laser_edge_error_T_1x,0.0617
bolus_chip,bench_laser_edge_error_T_2p4x,0.1481
bolus_chip,bench_laser_edge_error_T_4x,0.2457
bolus_chip,bench_laser_edge_error_T_8x,0.4865
bolus_chip,bench_mbist_end_ns,1.17192e+06
bolus_chip,bench_mbist_start_ns,202422
bolus_chip,bench_po_sweep_cycles,9568
bolus_chip,bench_window_end_ns,3.08624e+06
bolus_chip,bench_wobble_latency_cycles,6
bolus_chip,cell_area_um2,1.48052e+06
bolus_chip,core_area_um2,7.5347e+06
bolus_chip,die_area_um2,1.18749e+07
bolus_chip,excepted_endpoints,2152
bolus_chip,exceptions,29
bolus_chip,hold_slack_ns,0.080797
bolus_chip,max_delays_ns,59.434
bolus_chip,multicycles,8
bolus_chip,period_ns,9.434
bolus_chip,power_mw,74.3953
bolus_chip,setup_slack_ns,0.082074
bolus_chip,synth_cells,158835
bolus_chip,timed_endpoints,105394
bolus_chip,wire_length_um,7.07549e+06
