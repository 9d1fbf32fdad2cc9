name,figure,value
nhr,bench_latency_cycles,15
nhr,bench_lookup_mpps,983.4
nhr,bench_sram_access_rate_adjacency_bank0,0.483
nhr,bench_sram_access_rate_adjacency_bank1,0.505
nhr,bench_sram_access_rate_service_bank0,0.489
nhr,bench_sram_access_rate_service_bank1,0.498
nhr,bench_sram_access_rate_transport_bank0,0.239
nhr,bench_sram_access_rate_transport_bank1,0.254
nhr,bench_sram_access_rate_transport_bank2,0.236
nhr,bench_sram_access_rate_transport_bank3,0.258
nhr,bench_sram_access_rate_tunnel_bank0,0.511
nhr,bench_sram_access_rate_tunnel_bank1,0.477
nhr,bench_virus_latency_cycles,15
nhr,bench_virus_lookup_mpps,983.3
nhr,bench_virus_read_toggle_rate,0.946
nhr,bench_virus_sram_access_rate_adjacency_bank0,0.494
nhr,bench_virus_sram_access_rate_adjacency_bank1,0.493
nhr,bench_virus_sram_access_rate_service_bank0,0.494
nhr,bench_virus_sram_access_rate_service_bank1,0.493
nhr,bench_virus_sram_access_rate_transport_bank0,0.247
nhr,bench_virus_sram_access_rate_transport_bank1,0.247
nhr,bench_virus_sram_access_rate_transport_bank2,0.247
nhr,bench_virus_sram_access_rate_transport_bank3,0.247
nhr,bench_virus_sram_access_rate_tunnel_bank0,0.494
nhr,bench_virus_sram_access_rate_tunnel_bank1,0.494
nhr,cell_area_um2,4139.15
nhr,core_area_um2,39197.5
nhr,die_area_um2,40933.8
nhr,excepted_endpoints,2320
nhr,exceptions,18
nhr,hold_slack_ns,0.004548
nhr,max_delays_ns,5
nhr,period_ns,1
nhr,power_mw,60.8356
nhr,setup_slack_ns,0.021551
nhr,synth_cells,22762
nhr,timed_endpoints,45416
nhr,wire_length_um,280556
nhr_eco,bench_latency_cycles,15
nhr_eco,bench_lookup_mpps,983.4
nhr_eco,bench_sram_access_rate_adjacency_bank0,0.483
nhr_eco,bench_sram_access_rate_adjacency_bank1,0.505
nhr_eco,bench_sram_access_rate_service_bank0,0.489
nhr_eco,bench_sram_access_rate_service_bank1,0.498
nhr_eco,bench_sram_access_rate_transport_bank0,0.239
nhr_eco,bench_sram_access_rate_transport_bank1,0.254
nhr_eco,bench_sram_access_rate_transport_bank2,0.236
nhr_eco,bench_sram_access_rate_transport_bank3,0.258
nhr_eco,bench_sram_access_rate_tunnel_bank0,0.511
nhr_eco,bench_sram_access_rate_tunnel_bank1,0.477
nhr_eco,bench_virus_latency_cycles,15
nhr_eco,bench_virus_lookup_mpps,983.3
nhr_eco,bench_virus_read_toggle_rate,0.946
nhr_eco,bench_virus_sram_access_rate_adjacency_bank0,0.494
nhr_eco,bench_virus_sram_access_rate_adjacency_bank1,0.493
nhr_eco,bench_virus_sram_access_rate_service_bank0,0.494
nhr_eco,bench_virus_sram_access_rate_service_bank1,0.493
nhr_eco,bench_virus_sram_access_rate_transport_bank0,0.247
nhr_eco,bench_virus_sram_access_rate_transport_bank1,0.247
nhr_eco,bench_virus_sram_access_rate_transport_bank2,0.247
nhr_eco,bench_virus_sram_access_rate_transport_bank3,0.247
nhr_eco,bench_virus_sram_access_rate_tunnel_bank0,0.494
nhr_eco,bench_virus_sram_access_rate_tunnel_bank1,0.494
nhr_eco,cell_area_um2,4191.56
nhr_eco,core_area_um2,39197.5
nhr_eco,die_area_um2,40933.8
nhr_eco,excepted_endpoints,2320
nhr_eco,exceptions,18
nhr_eco,hold_slack_ns,0.013005
nhr_eco,max_delays_ns,5
nhr_eco,period_ns,1
nhr_eco,power_mw,61.1037
nhr_eco,setup_slack_ns,0.023563
nhr_eco,synth_cells,22762
nhr_eco,timed_endpoints,45416
nhr_eco,wire_length_um,280996
nhr_test,bench_latency_cycles,15
nhr_test,bench_lookup_mpps,983.4
nhr_test,bench_sram_access_rate_adjacency_bank0,0.483
nhr_test,bench_sram_access_rate_adjacency_bank1,0.505
nhr_test,bench_sram_access_rate_service_bank0,0.489
nhr_test,bench_sram_access_rate_service_bank1,0.498
nhr_test,bench_sram_access_rate_transport_bank0,0.239
nhr_test,bench_sram_access_rate_transport_bank1,0.254
nhr_test,bench_sram_access_rate_transport_bank2,0.236
nhr_test,bench_sram_access_rate_transport_bank3,0.258
nhr_test,bench_sram_access_rate_tunnel_bank0,0.511
nhr_test,bench_sram_access_rate_tunnel_bank1,0.477
nhr_test,bench_virus_latency_cycles,15
nhr_test,bench_virus_lookup_mpps,983.3
nhr_test,bench_virus_read_toggle_rate,0.946
nhr_test,bench_virus_sram_access_rate_adjacency_bank0,0.494
nhr_test,bench_virus_sram_access_rate_adjacency_bank1,0.493
nhr_test,bench_virus_sram_access_rate_service_bank0,0.494
nhr_test,bench_virus_sram_access_rate_service_bank1,0.493
nhr_test,bench_virus_sram_access_rate_transport_bank0,0.247
nhr_test,bench_virus_sram_access_rate_transport_bank1,0.247
nhr_test,bench_virus_sram_access_rate_transport_bank2,0.247
nhr_test,bench_virus_sram_access_rate_transport_bank3,0.247
nhr_test,bench_virus_sram_access_rate_tunnel_bank0,0.494
nhr_test,bench_virus_sram_access_rate_tunnel_bank1,0.494
nhr_test,cell_area_um2,4191.56
nhr_test,core_area_um2,39197.5
nhr_test,die_area_um2,40933.8
nhr_test,excepted_endpoints,2320
nhr_test,exceptions,20
nhr_test,hold_slack_ns,0.013005
nhr_test,max_delays_ns,5
nhr_test,period_ns,1
nhr_test,power_mw,61.1037
nhr_test,setup_slack_ns,0.023563
nhr_test,synth_cells,22762
nhr_test,timed_endpoints,57177
nhr_test,wire_length_um,280996
