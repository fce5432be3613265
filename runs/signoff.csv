name,figure,value
pdr,bench_save_cycles,5370
pdr,cell_area_um2,13251.3
pdr,core_area_um2,65894.6
pdr,die_area_um2,68368.5
pdr,excepted_endpoints,0
pdr,exceptions,4
pdr,hold_slack_ns,0.010855
pdr,period_ns,0.952
pdr,power_mw,147.049
pdr,setup_slack_ns,0.029212
pdr,synth_cells,53049
pdr,timed_endpoints,90576
pdr,wire_length_um,1.31208e+06
