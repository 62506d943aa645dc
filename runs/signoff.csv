name,figure,value
pcs,bench_cycles_per_column,329
pcs,cell_area_um2,16644.1
pcs,core_area_um2,57926.3
pcs,die_area_um2,60100.8
pcs,die_aspect,1.5
pcs,excepted_endpoints,11740
pcs,exceptions,10
pcs,hold_slack_ns,0.007918
pcs,max_delays_ns,1.176
pcs,period_ns,1.176
pcs,power_mw,88.1967
pcs,setup_slack_ns,0.04565
pcs,synth_cells,100463
pcs,timed_endpoints,74379
pcs,wire_length_um,953300
