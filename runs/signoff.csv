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
pdr_eco,bench_save_cycles,5370
pdr_eco,cell_area_um2,12850
pdr_eco,core_area_um2,65894.6
pdr_eco,die_area_um2,68368.5
pdr_eco,excepted_endpoints,0
pdr_eco,exceptions,4
pdr_eco,hold_slack_ns,0.004836
pdr_eco,period_ns,0.952
pdr_eco,power_mw,148.448
pdr_eco,setup_slack_ns,0.006504
pdr_eco,synth_cells,53377
pdr_eco,timed_endpoints,90604
pdr_eco,wire_length_um,1.37966e+06
