name,figure,value
gladstone_pme,bench_concurrent_readout_cycles,2047
gladstone_pme,bench_ingest_cycles,2040
gladstone_pme,bench_power_from_ns,130598
gladstone_pme,bench_power_to_ns,222208
gladstone_pme,bench_readout_cycles,2047
gladstone_pme,bench_sweep_cycles,518
gladstone_pme,cell_area_um2,439893
gladstone_pme,core_area_um2,3.59022e+06
gladstone_pme,die_area_um2,3.63306e+06
gladstone_pme,die_aspect,1.62926
gladstone_pme,excepted_endpoints,1904
gladstone_pme,exceptions,8
gladstone_pme,hold_slack_ns,0.048543
gladstone_pme,max_delays_ns,53.333
gladstone_pme,period_ns,13.333
gladstone_pme,power_mw,182.327
gladstone_pme,setup_slack_ns,-0.087757
gladstone_pme,synth_cells,31480
gladstone_pme,timed_endpoints,30562
gladstone_pme,wire_length_um,2.47961e+06
gladstone_pme-eco,bench_concurrent_readout_cycles,2047
gladstone_pme-eco,bench_ingest_cycles,2040
gladstone_pme-eco,bench_power_from_ns,130598
gladstone_pme-eco,bench_power_to_ns,222208
gladstone_pme-eco,bench_readout_cycles,2047
gladstone_pme-eco,bench_sweep_cycles,518
gladstone_pme-eco,cell_area_um2,442284
gladstone_pme-eco,core_area_um2,3.59022e+06
gladstone_pme-eco,die_area_um2,3.63306e+06
gladstone_pme-eco,die_aspect,1.62926
gladstone_pme-eco,excepted_endpoints,1904
gladstone_pme-eco,exceptions,8
gladstone_pme-eco,hold_slack_ns,0.043175
gladstone_pme-eco,max_delays_ns,53.333
gladstone_pme-eco,period_ns,13.333
gladstone_pme-eco,power_mw,182.486
gladstone_pme-eco,setup_slack_ns,0.12434
gladstone_pme-eco,synth_cells,31480
gladstone_pme-eco,timed_endpoints,30562
gladstone_pme-eco,wire_length_um,2.60186e+06
