name,figure,value
pdr,bench_save_cycles,5370
pdr,cell_area_um2,14270.7
pdr,core_area_um2,65894.6
pdr,die_area_um2,68368.5
pdr,excepted_endpoints,0
pdr,exceptions,4
pdr,hold_slack_ns,0.010402
pdr,period_ns,0.952
pdr,power_mw,148.331
pdr,setup_slack_ns,0.032553
pdr,synth_cells,65980
pdr,timed_endpoints,91760
pdr,wire_length_um,1.4784e+06
pdr_eco,bench_save_cycles,5370
pdr_eco,cell_area_um2,14277.8
pdr_eco,core_area_um2,65894.6
pdr_eco,die_area_um2,68368.5
pdr_eco,excepted_endpoints,0
pdr_eco,exceptions,4
pdr_eco,hold_slack_ns,0.008987
pdr_eco,period_ns,0.952
pdr_eco,power_mw,148.266
pdr_eco,setup_slack_ns,0.008009
pdr_eco,synth_cells,65722
pdr_eco,timed_endpoints,91768
pdr_eco,wire_length_um,1.47478e+06
pdr_metal,bench_save_cycles,5370
pdr_metal,cell_area_um2,14270.7
pdr_metal,core_area_um2,65894.6
pdr_metal,die_area_um2,68368.5
pdr_metal,excepted_endpoints,0
pdr_metal,exceptions,4
pdr_metal,hold_slack_ns,0.010402
pdr_metal,period_ns,0.952
pdr_metal,power_mw,148.333
pdr_metal,setup_slack_ns,0.032553
pdr_metal,synth_cells,64853
pdr_metal,timed_endpoints,91764
pdr_metal,wire_length_um,1.47882e+06
