name,figure,value
pcs,bench_cycles_per_column,329
pcs,cell_area_um2,16618.9
pcs,core_area_um2,58044
pcs,die_area_um2,60186.9
pcs,excepted_endpoints,11740
pcs,exceptions,10
pcs,hold_slack_ns,0.009121
pcs,max_delays_ns,1.176
pcs,period_ns,1.176
pcs,power_mw,88.1966
pcs,setup_slack_ns,0.042399
pcs,synth_cells,100463
pcs,timed_endpoints,74379
pcs,wire_length_um,948143
