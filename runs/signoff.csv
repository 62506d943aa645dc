name,figure,value
pcs,bench_cycles_per_column,329
pcs,cell_area_um2,15786.7
pcs,core_area_um2,56486.9
pcs,die_area_um2,58623.4
pcs,die_aspect,1.50001
pcs,excepted_endpoints,11416
pcs,exceptions,10
pcs,hold_slack_ns,0.008964
pcs,max_delays_ns,1.176
pcs,period_ns,1.176
pcs,power_mw,58.5228
pcs,setup_slack_ns,0.041389
pcs,synth_cells,87161
pcs,timed_endpoints,75721
pcs,wire_length_um,885186
pcs_eco,bench_cycles_per_column,329
pcs_eco,cell_area_um2,15821.7
pcs_eco,core_area_um2,56486.9
pcs_eco,die_area_um2,58623.4
pcs_eco,die_aspect,1.50001
pcs_eco,eco_cells,231
pcs_eco,excepted_endpoints,11440
pcs_eco,exceptions,10
pcs_eco,hold_slack_ns,0.006489
pcs_eco,max_delays_ns,1.176
pcs_eco,period_ns,1.176
pcs_eco,power_mw,58.5549
pcs_eco,setup_slack_ns,0.040954
pcs_eco,synth_cells,87058
pcs_eco,timed_endpoints,75881
pcs_eco,wire_length_um,890990
pcs_metal,bench_cycles_per_column,329
pcs_metal,cell_area_um2,15786.7
pcs_metal,core_area_um2,56486.9
pcs_metal,die_area_um2,58623.4
pcs_metal,die_aspect,1.50001
pcs_metal,excepted_endpoints,11440
pcs_metal,exceptions,10
pcs_metal,hold_slack_ns,0.00945
pcs_metal,max_delays_ns,1.176
pcs_metal,metal_cells,0
pcs_metal,period_ns,1.176
pcs_metal,power_mw,58.5579
pcs_metal,setup_slack_ns,0.035066
pcs_metal,synth_cells,87058
pcs_metal,timed_endpoints,75881
pcs_metal,wire_length_um,894413
