name,figure,value
pdr,bench_save_cycles,5370
pdr,cell_area_um2,14317.4
pdr,core_area_um2,65894.6
pdr,die_area_um2,68368.5
pdr,excepted_endpoints,0
pdr,exceptions,4
pdr,hold_slack_ns,0.007521
pdr,period_ns,0.952
pdr,power_mw,150.717
pdr,setup_slack_ns,0.04343
pdr,synth_cells,66146
pdr,timed_endpoints,92040
pdr,wire_length_um,1.47973e+06
pdr_eco,bench_save_cycles,5370
pdr_eco,cell_area_um2,14328
pdr_eco,core_area_um2,65894.6
pdr_eco,die_area_um2,68368.5
pdr_eco,excepted_endpoints,0
pdr_eco,exceptions,4
pdr_eco,hold_slack_ns,0.010937
pdr_eco,period_ns,0.952
pdr_eco,power_mw,150.73
pdr_eco,setup_slack_ns,0.005502
pdr_eco,synth_cells,66073
pdr_eco,timed_endpoints,92048
pdr_eco,wire_length_um,1.48039e+06
pdr_metal,bench_save_cycles,5370
pdr_metal,cell_area_um2,14317.4
pdr_metal,core_area_um2,65894.6
pdr_metal,die_area_um2,68368.5
pdr_metal,excepted_endpoints,0
pdr_metal,exceptions,4
pdr_metal,hold_slack_ns,0.005038
pdr_metal,period_ns,0.952
pdr_metal,power_mw,150.72
pdr_metal,setup_slack_ns,0.043431
pdr_metal,synth_cells,65784
pdr_metal,timed_endpoints,92044
pdr_metal,wire_length_um,1.48064e+06
