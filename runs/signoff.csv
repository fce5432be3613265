name,figure,value
pdr,bench_save_cycles,5370
pdr,cell_area_um2,12843.1
pdr,core_area_um2,65894.6
pdr,die_area_um2,68368.5
pdr,excepted_endpoints,0
pdr,exceptions,4
pdr,hold_slack_ns,0.007427
pdr,period_ns,0.952
pdr,power_mw,148.438
pdr,setup_slack_ns,0.023204
pdr,synth_cells,52533
pdr,timed_endpoints,90596
pdr,wire_length_um,1.3786e+06
