name,figure,value
barbet_hdc,bench_latency_cycles,10
barbet_hdc,bench_mcells_per_s,550.05
barbet_hdc,bench_window_end_ns,4727.25
barbet_hdc,bench_window_start_ns,1091.25
barbet_hdc,cell_area_um2,13783.3
barbet_hdc,core_area_um2,67342.4
barbet_hdc,die_area_um2,68481.8
barbet_hdc,excepted_endpoints,0
barbet_hdc,exceptions,1
barbet_hdc,hold_slack_ns,0.016284
barbet_hdc,period_ns,0.909
barbet_hdc,power_mw,143.838
barbet_hdc,setup_slack_ns,0.0313
barbet_hdc,synth_cells,63632
barbet_hdc,timed_endpoints,113772
barbet_hdc,wire_length_um,1.22688e+06
barbet_hdc_eco,bench_latency_cycles,10
barbet_hdc_eco,bench_mcells_per_s,550.05
barbet_hdc_eco,bench_window_end_ns,4727.25
barbet_hdc_eco,bench_window_start_ns,1091.25
barbet_hdc_eco,cell_area_um2,13646.5
barbet_hdc_eco,core_area_um2,67342.4
barbet_hdc_eco,die_area_um2,68481.8
barbet_hdc_eco,excepted_endpoints,0
barbet_hdc_eco,exceptions,1
barbet_hdc_eco,hold_slack_ns,0.017119
barbet_hdc_eco,period_ns,0.909
barbet_hdc_eco,power_mw,143.507
barbet_hdc_eco,setup_slack_ns,0.031697
barbet_hdc_eco,synth_cells,63814
barbet_hdc_eco,timed_endpoints,113778
barbet_hdc_eco,wire_length_um,1.2023e+06
