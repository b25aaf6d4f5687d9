name,figure,value
bolus_chip,bench_block_latency_cycles,136059
bolus_chip,bench_cycles,423339
bolus_chip,bench_decode_cycles,5009
bolus_chip,bench_decode_end_ns,2.75613e+06
bolus_chip,bench_decode_start_ns,2.70888e+06
bolus_chip,bench_first_byte_cycles,4991
bolus_chip,bench_mbist_end_ns,1.17192e+06
bolus_chip,bench_mbist_start_ns,202422
bolus_chip,bench_po_sweep_cycles,4784
bolus_chip,bench_window_end_ns,3.08624e+06
bolus_chip,bench_wobble_latency_cycles,6
bolus_chip,cell_area_um2,1.74226e+06
bolus_chip,core_area_um2,7.85843e+06
bolus_chip,die_area_um2,1.2292e+07
bolus_chip,excepted_endpoints,2152
bolus_chip,exceptions,26
bolus_chip,hold_slack_ns,-2.76428
bolus_chip,max_delays_ns,59.434
bolus_chip,multicycles,8
bolus_chip,period_ns,9.434
bolus_chip,power_mw,144.658
bolus_chip,setup_slack_ns,-5.04791
bolus_chip,synth_cells,184132
bolus_chip,timed_endpoints,92088
bolus_chip,wire_length_um,8.05709e+06
