name,figure,value
kirkoswald_mmu,bench_host_hit_latency_cycles,6
kirkoswald_mmu,bench_sustained_interval_cycles,8.999
kirkoswald_mmu,cell_area_um2,9260.92
kirkoswald_mmu,core_area_um2,39788.2
kirkoswald_mmu,die_area_um2,41602.5
kirkoswald_mmu,excepted_endpoints,972
kirkoswald_mmu,exceptions,14
kirkoswald_mmu,hold_slack_ns,0.000791
kirkoswald_mmu,max_delays_ns,1.111
kirkoswald_mmu,period_ns,1.111
kirkoswald_mmu,power_mw,83.4653
kirkoswald_mmu,setup_slack_ns,-0.03561
kirkoswald_mmu,synth_cells,53277
kirkoswald_mmu,timed_endpoints,61972
kirkoswald_mmu,wire_length_um,683872
