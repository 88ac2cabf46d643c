name,figure,value
gladstone_icu,bench_cycles,6300
gladstone_icu,bench_samples_per_kcycle,964
gladstone_icu,bench_subcarriers_per_kcycle,964
gladstone_icu,cell_area_um2,11776.7
gladstone_icu,core_area_um2,45562.5
gladstone_icu,die_area_um2,47925.2
gladstone_icu,excepted_endpoints,0
gladstone_icu,exceptions,1
gladstone_icu,hold_slack_ns,0.005075
gladstone_icu,period_ns,0.941
gladstone_icu,power_mw,53.5086
gladstone_icu,setup_slack_ns,0.020792
gladstone_icu,synth_cells,82155
gladstone_icu,timed_endpoints,56352
gladstone_icu,wire_length_um,556529
