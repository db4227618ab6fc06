name,figure,value
kirkoswald_mmu,bench_host_hit_latency_cycles,6
kirkoswald_mmu,bench_sustained_interval_cycles,8.999
kirkoswald_mmu,cell_area_um2,9552.8
kirkoswald_mmu,core_area_um2,39788.2
kirkoswald_mmu,die_area_um2,41602.5
kirkoswald_mmu,excepted_endpoints,21090
kirkoswald_mmu,exceptions,15
kirkoswald_mmu,hold_slack_ns,0.007578
kirkoswald_mmu,max_delays_ns,1.111
kirkoswald_mmu,period_ns,1.111
kirkoswald_mmu,power_mw,88.6781
kirkoswald_mmu,setup_slack_ns,0.012351
kirkoswald_mmu,synth_cells,51403
kirkoswald_mmu,timed_endpoints,72421
kirkoswald_mmu,wire_length_um,746059
kirkoswald_mmu_eco1,bench_host_hit_latency_cycles,6
kirkoswald_mmu_eco1,bench_sustained_interval_cycles,8.999
kirkoswald_mmu_eco1,bench_sustained_interval_pwc_off_cycles,16.051
kirkoswald_mmu_eco1,cell_area_um2,9559.41
kirkoswald_mmu_eco1,core_area_um2,39788.2
kirkoswald_mmu_eco1,die_area_um2,41602.5
kirkoswald_mmu_eco1,excepted_endpoints,21102
kirkoswald_mmu_eco1,exceptions,15
kirkoswald_mmu_eco1,hold_slack_ns,0.006757
kirkoswald_mmu_eco1,max_delays_ns,1.111
kirkoswald_mmu_eco1,period_ns,1.111
kirkoswald_mmu_eco1,power_mw,88.6843
kirkoswald_mmu_eco1,setup_slack_ns,0.012298
kirkoswald_mmu_eco1,synth_cells,52293
kirkoswald_mmu_eco1,timed_endpoints,72442
kirkoswald_mmu_eco1,wire_length_um,747987
kirkoswald_mmu_eco2,bench_host_hit_latency_cycles,6
kirkoswald_mmu_eco2,bench_sustained_interval_cycles,8.999
kirkoswald_mmu_eco2,bench_sustained_interval_pwc_off_cycles,16.051
kirkoswald_mmu_eco2,cell_area_um2,9897.02
kirkoswald_mmu_eco2,core_area_um2,39788.2
kirkoswald_mmu_eco2,die_area_um2,41602.5
kirkoswald_mmu_eco2,excepted_endpoints,21096
kirkoswald_mmu_eco2,exceptions,14
kirkoswald_mmu_eco2,hold_slack_ns,0.005905
kirkoswald_mmu_eco2,max_delays_ns,1.111
kirkoswald_mmu_eco2,period_ns,1.111
kirkoswald_mmu_eco2,power_mw,89.04
kirkoswald_mmu_eco2,setup_slack_ns,0.011666
kirkoswald_mmu_eco2,synth_cells,55195
kirkoswald_mmu_eco2,timed_endpoints,74766
kirkoswald_mmu_eco2,wire_length_um,807210
