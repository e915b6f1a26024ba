name,figure,value
lightship_axi,bench_idle_ar_latency_cycles,8
lightship_axi,bench_idle_aw_latency_cycles,8
lightship_axi,bench_idle_r_latency_cycles,9
lightship_axi,bench_mbist_cycles,1289
lightship_axi,bench_read_gbytes_per_s,17.602
lightship_axi,bench_roundtrip_read_gbytes_per_s,17.602
lightship_axi,bench_roundtrip_write_gbytes_per_s,17.602
lightship_axi,bench_singlebeat_read_requests_per_cycle,1
lightship_axi,bench_singlebeat_write_requests_per_cycle,1
lightship_axi,bench_write_gbytes_per_s,17.602
lightship_axi,cell_area_um2,6654.82
lightship_axi,core_area_um2,114056
lightship_axi,die_area_um2,114970
lightship_axi,excepted_endpoints,268
lightship_axi,exceptions,21
lightship_axi,hold_slack_ns,0.009728
lightship_axi,max_delays_ns,0.909
lightship_axi,period_ns,0.909
lightship_axi,power_mw,161.798
lightship_axi,setup_slack_ns,0.05301
lightship_axi,synth_cells,21909
lightship_axi,timed_endpoints,87505
lightship_axi,wire_length_um,940814
port_slice,bench_idle_ar_latency_cycles,8
port_slice,bench_idle_aw_latency_cycles,8
port_slice,bench_idle_r_latency_cycles,9
port_slice,bench_mbist_cycles,1289
port_slice,bench_read_gbytes_per_s,17.602
port_slice,bench_roundtrip_read_gbytes_per_s,17.602
port_slice,bench_roundtrip_write_gbytes_per_s,17.602
port_slice,bench_singlebeat_read_requests_per_cycle,1
port_slice,bench_singlebeat_write_requests_per_cycle,1
port_slice,bench_write_gbytes_per_s,17.602
port_slice,cell_area_um2,3670.65
port_slice,core_area_um2,6825.77
port_slice,die_area_um2,7049.14
port_slice,excepted_endpoints,749
port_slice,exceptions,15
port_slice,hold_slack_ns,0.005518
port_slice,max_delays_ns,0.909
port_slice,period_ns,0.909
port_slice,power_mw,18.8776
port_slice,setup_slack_ns,0.075112
port_slice,synth_cells,16323
port_slice,timed_endpoints,36672
port_slice,wire_length_um,106142
