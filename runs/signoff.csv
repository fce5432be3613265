name,figure,value
pdr,bench_save_cycles,5370
pdr,cell_area_um2,14212.1
pdr,core_area_um2,65894.6
pdr,die_area_um2,68368.5
pdr,excepted_endpoints,0
pdr,exceptions,4
pdr,hold_slack_ns,0.009253
pdr,period_ns,0.952
pdr,power_mw,150.445
pdr,setup_slack_ns,0.031422
pdr,synth_cells,65699
pdr,timed_endpoints,92040
pdr,wire_length_um,1.43811e+06
pdr_eco,bench_save_cycles,5370
pdr_eco,cell_area_um2,14220.9
pdr_eco,core_area_um2,65894.6
pdr_eco,die_area_um2,68368.5
pdr_eco,excepted_endpoints,0
pdr_eco,exceptions,4
pdr_eco,hold_slack_ns,0.009303
pdr_eco,period_ns,0.952
pdr_eco,power_mw,150.412
pdr_eco,setup_slack_ns,0.025393
pdr_eco,synth_cells,67248
pdr_eco,timed_endpoints,92048
pdr_eco,wire_length_um,1.4366e+06
pdr_metal,bench_save_cycles,5370
pdr_metal,cell_area_um2,14212.1
pdr_metal,core_area_um2,65894.6
pdr_metal,die_area_um2,68368.5
pdr_metal,excepted_endpoints,0
pdr_metal,exceptions,4
pdr_metal,hold_slack_ns,0.009253
pdr_metal,period_ns,0.952
pdr_metal,power_mw,150.448
pdr_metal,setup_slack_ns,0.031422
pdr_metal,synth_cells,65754
pdr_metal,timed_endpoints,92044
pdr_metal,wire_length_um,1.43866e+06
