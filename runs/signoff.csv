name,figure,value
suhail_mmu,bench_cycles,4424
suhail_mmu,bench_hit_latency_cycles,4
suhail_mmu,bench_lookups_per_kcycle,997
suhail_mmu,cell_area_um2,666968
suhail_mmu,core_area_um2,4.77534e+06
suhail_mmu,die_area_um2,4.89313e+06
suhail_mmu,excepted_endpoints,21122
suhail_mmu,exceptions,11
suhail_mmu,hold_slack_ns,0.100498
suhail_mmu,max_delays_ns,12
suhail_mmu,period_ns,12
suhail_mmu,power_mw,152.723
suhail_mmu,setup_slack_ns,-17.134
suhail_mmu,synth_cells,34504
suhail_mmu,timed_endpoints,54430
suhail_mmu,wire_length_um,8.4876e+06
suhail_mmu_flight,bench_cycles,4424
suhail_mmu_flight,bench_hit_latency_cycles,4
suhail_mmu_flight,bench_lookups_per_kcycle,997
suhail_mmu_flight,cell_area_um2,671404
suhail_mmu_flight,core_area_um2,4.77534e+06
suhail_mmu_flight,die_area_um2,4.89313e+06
suhail_mmu_flight,eco_cells_changed,1430
suhail_mmu_flight,excepted_endpoints,21122
suhail_mmu_flight,exceptions,11
suhail_mmu_flight,hold_slack_ns,0.079439
suhail_mmu_flight,max_delays_ns,12
suhail_mmu_flight,period_ns,12
suhail_mmu_flight,power_mw,152.797
suhail_mmu_flight,setup_slack_ns,-17.1246
suhail_mmu_flight,synth_cells,51901
suhail_mmu_flight,timed_endpoints,54430
suhail_mmu_flight,wire_length_um,8.50588e+06
