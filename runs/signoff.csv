name,figure,value
suhail_mmu,bench_cycles,4416
suhail_mmu,bench_hit_latency_cycles,4
suhail_mmu,bench_lookups_per_kcycle,999
suhail_mmu,cell_area_um2,700140
suhail_mmu,core_area_um2,4.77452e+06
suhail_mmu,die_area_um2,4.8923e+06
suhail_mmu,excepted_endpoints,22788
suhail_mmu,exceptions,12
suhail_mmu,hold_slack_ns,-0.375679
suhail_mmu,max_delays_ns,12
suhail_mmu,period_ns,12
suhail_mmu,power_mw,172.441
suhail_mmu,setup_slack_ns,-13.1411
suhail_mmu,synth_cells,40453
suhail_mmu,timed_endpoints,53502
suhail_mmu,wire_length_um,1.02962e+07
