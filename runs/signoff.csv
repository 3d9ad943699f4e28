name,figure,value
guillemot_rpe,bench_cycles,109566
guillemot_rpe,bench_mac_utilization_pct,88.75
guillemot_rpe,cell_area_um2,7611.05
guillemot_rpe,core_area_um2,25020.7
guillemot_rpe,die_area_um2,25790.6
guillemot_rpe,excepted_endpoints,1064
guillemot_rpe,exceptions,24
guillemot_rpe,hold_slack_ns,0.010541
guillemot_rpe,max_delays_ns,1
guillemot_rpe,period_ns,1
guillemot_rpe,power_mw,37.7057
guillemot_rpe,setup_slack_ns,0.004314
guillemot_rpe,synth_cells,46518
guillemot_rpe,timed_endpoints,38306
guillemot_rpe,wire_length_um,345727
guillemot_rpe_eco,bench_cycles,207586
guillemot_rpe_eco,bench_mac_utilization_pct,88.75
guillemot_rpe_eco,cell_area_um2,7633.65
guillemot_rpe_eco,core_area_um2,25020.7
guillemot_rpe_eco,die_area_um2,25790.6
guillemot_rpe_eco,eco_cells_added_or_moved,235
guillemot_rpe_eco,excepted_endpoints,1736
guillemot_rpe_eco,exceptions,24
guillemot_rpe_eco,hold_slack_ns,0.009782
guillemot_rpe_eco,max_delays_ns,1
guillemot_rpe_eco,period_ns,1
guillemot_rpe_eco,power_mw,38.0171
guillemot_rpe_eco,setup_slack_ns,0.00713
guillemot_rpe_eco,synth_cells,46682
guillemot_rpe_eco,timed_endpoints,38310
guillemot_rpe_eco,wire_length_um,350455
