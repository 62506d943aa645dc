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
pcs_eco,bench_cycles_per_column,329
pcs_eco,cell_area_um2,16680.6
pcs_eco,core_area_um2,57926.3
pcs_eco,die_area_um2,60100.8
pcs_eco,die_aspect,1.5
pcs_eco,eco_cells,233
pcs_eco,excepted_endpoints,11764
pcs_eco,exceptions,10
pcs_eco,hold_slack_ns,0.008316
pcs_eco,max_delays_ns,1.176
pcs_eco,period_ns,1.176
pcs_eco,power_mw,88.2513
pcs_eco,setup_slack_ns,0.045629
pcs_eco,synth_cells,96845
pcs_eco,timed_endpoints,74539
pcs_eco,wire_length_um,960529
