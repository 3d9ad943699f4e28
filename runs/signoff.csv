name,figure,value
guillemot_rpe,bench_cycles,109566
guillemot_rpe,bench_mac_utilization_pct,88.75
guillemot_rpe,cell_area_um2,7597.75
guillemot_rpe,core_area_um2,25020.7
guillemot_rpe,die_area_um2,25790.6
guillemot_rpe,excepted_endpoints,1060
guillemot_rpe,exceptions,24
guillemot_rpe,hold_slack_ns,0.01003
guillemot_rpe,max_delays_ns,1
guillemot_rpe,period_ns,1
guillemot_rpe,power_mw,37.6977
guillemot_rpe,setup_slack_ns,0.008591
guillemot_rpe,synth_cells,46488
guillemot_rpe,timed_endpoints,38302
guillemot_rpe,wire_length_um,345830
guillemot_rpe_eco,bench_cycles,207586
guillemot_rpe_eco,bench_mac_utilization_pct,88.75
guillemot_rpe_eco,cell_area_um2,7621.13
guillemot_rpe_eco,core_area_um2,25020.7
guillemot_rpe_eco,die_area_um2,25790.6
guillemot_rpe_eco,eco_cells_added_or_moved,240
guillemot_rpe_eco,excepted_endpoints,1732
guillemot_rpe_eco,exceptions,24
guillemot_rpe_eco,hold_slack_ns,0.010291
guillemot_rpe_eco,max_delays_ns,1
guillemot_rpe_eco,period_ns,1
guillemot_rpe_eco,power_mw,38.01
guillemot_rpe_eco,setup_slack_ns,0.006776
guillemot_rpe_eco,synth_cells,46752
guillemot_rpe_eco,timed_endpoints,38306
guillemot_rpe_eco,wire_length_um,350876
