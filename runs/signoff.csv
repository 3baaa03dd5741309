name,figure,value
larawago_sf,bench_backpressure_srp_stall_cycles,0
larawago_sf,bench_bcast_bound_lookups_per_cycle,3.955
larawago_sf,bench_bcast_fraction,0.032
larawago_sf,bench_bcast_srp_stall_cycles,0
larawago_sf,bench_cycles,2022
larawago_sf,bench_hot_bcast_fraction,0.1591
larawago_sf,bench_hot_lookups_per_cycle,0.592
larawago_sf,bench_lookup_latency_cycles,12
larawago_sf,bench_lookup_latency_min_cycles,12
larawago_sf,bench_lookups_per_cycle,4
larawago_sf,bench_random_bcast_fraction,0
larawago_sf,bench_random_lookups_per_cycle,2.524
larawago_sf,bench_reset_to_credit_cycles,262
larawago_sf,bench_snoop_latency_cycles,12
larawago_sf,bench_virus_end_ns,1848
larawago_sf,bench_virus_lookups_per_cycle,3.983
larawago_sf,bench_virus_start_ns,716
larawago_sf,bench_window_end_ns,1690
larawago_sf,bench_window_start_ns,557
larawago_sf,bench_workload_bcast_fraction,0
larawago_sf,bench_workload_credit_stall_cycles,0
larawago_sf,bench_workload_sram_demand,0.874
larawago_sf,cell_area_um2,8147.19
larawago_sf,core_area_um2,173623
larawago_sf,die_area_um2,173778
larawago_sf,excepted_endpoints,4
larawago_sf,exceptions,6
larawago_sf,hold_slack_ns,-0.026914
larawago_sf,max_delays_ns,10.943
larawago_sf,period_ns,0.943
larawago_sf,power_mw,241.551
larawago_sf,setup_slack_ns,-0.095529
larawago_sf,synth_cells,40567
larawago_sf,timed_endpoints,50058
larawago_sf,wire_length_um,1.19766e+06
lsf_bank,bench_backpressure_srp_stall_cycles,0
lsf_bank,bench_bcast_bound_lookups_per_cycle,3.955
lsf_bank,bench_bcast_fraction,0.032
lsf_bank,bench_bcast_srp_stall_cycles,0
lsf_bank,bench_cycles,2046
lsf_bank,bench_hot_bcast_fraction,0.1591
lsf_bank,bench_hot_lookups_per_cycle,0.592
lsf_bank,bench_lookup_latency_cycles,12
lsf_bank,bench_lookup_latency_min_cycles,12
lsf_bank,bench_lookups_per_cycle,4
lsf_bank,bench_random_bcast_fraction,0
lsf_bank,bench_random_lookups_per_cycle,2.524
lsf_bank,bench_reset_to_credit_cycles,262
lsf_bank,bench_snoop_bound_bank_snoops_per_cycle,0.2858
lsf_bank,bench_snoop_bound_lookups_per_cycle,2.284
lsf_bank,bench_snoop_latency_cycles,12
lsf_bank,bench_virus_end_ns,1848
lsf_bank,bench_virus_lookups_per_cycle,3.983
lsf_bank,bench_virus_start_ns,716
lsf_bank,bench_window_end_ns,1690
lsf_bank,bench_window_start_ns,557
lsf_bank,bench_workload_bcast_fraction,0
lsf_bank,bench_workload_credit_stall_cycles,0
lsf_bank,bench_workload_sram_demand,0.874
lsf_bank,cell_area_um2,3998.59
lsf_bank,core_area_um2,18225
lsf_bank,die_area_um2,18812.9
lsf_bank,die_aspect,1
lsf_bank,excepted_endpoints,0
lsf_bank,exceptions,4
lsf_bank,hold_slack_ns,0.010795
lsf_bank,period_ns,0.943
lsf_bank,power_mw,27.1232
lsf_bank,setup_slack_ns,0.012296
lsf_bank,synth_cells,22059
lsf_bank,timed_endpoints,21670
lsf_bank,wire_length_um,199539
