name,figure,value
gladstone_icu,bench_cycles,6300
gladstone_icu,bench_samples_per_kcycle,964
gladstone_icu,bench_subcarriers_per_kcycle,964
gladstone_icu,cell_area_um2,11539.6
gladstone_icu,core_area_um2,45562.5
gladstone_icu,die_area_um2,47925.2
gladstone_icu,excepted_endpoints,0
gladstone_icu,exceptions,1
gladstone_icu,hold_slack_ns,0.005034
gladstone_icu,period_ns,0.941
gladstone_icu,power_mw,52.455
gladstone_icu,setup_slack_ns,0.019975
gladstone_icu,synth_cells,81775
gladstone_icu,timed_endpoints,55594
gladstone_icu,wire_length_um,551785
