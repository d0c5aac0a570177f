name,figure,value
pipit_ssm,bench_cycles,101636
pipit_ssm,bench_decisions_per_kcycle,1000
pipit_ssm,bench_spill_overflows,0
pipit_ssm,cell_area_um2,14939.6
pipit_ssm,core_area_um2,59058.4
pipit_ssm,die_area_um2,61206.3
pipit_ssm,excepted_endpoints,16892
pipit_ssm,exceptions,10
pipit_ssm,hold_slack_ns,0.009146
pipit_ssm,max_delays_ns,1.176
pipit_ssm,period_ns,1.176
pipit_ssm,power_mw,138.71
pipit_ssm,setup_slack_ns,0.075806
pipit_ssm,synth_cells,77248
pipit_ssm,timed_endpoints,91403
pipit_ssm,wire_length_um,843903
pipit_ssm_eco,bench_cycles,101636
pipit_ssm_eco,bench_decisions_per_kcycle,1000
pipit_ssm_eco,bench_spill_overflows,0
pipit_ssm_eco,cell_area_um2,14941.2
pipit_ssm_eco,core_area_um2,59058.4
pipit_ssm_eco,die_area_um2,61206.3
pipit_ssm_eco,eco_cells_added_or_moved,75
pipit_ssm_eco,eco_cells_removed,0
pipit_ssm_eco,eco_cells_resized,113
pipit_ssm_eco,excepted_endpoints,16892
pipit_ssm_eco,exceptions,10
pipit_ssm_eco,hold_slack_ns,0.009133
pipit_ssm_eco,max_delays_ns,1.176
pipit_ssm_eco,period_ns,1.176
pipit_ssm_eco,power_mw,138.751
pipit_ssm_eco,setup_slack_ns,0.074789
pipit_ssm_eco,synth_cells,77248
pipit_ssm_eco,timed_endpoints,91403
pipit_ssm_eco,wire_length_um,878131
pipit_ssm_eco_rate,bench_cycles,101643
pipit_ssm_eco_rate,bench_decisions_per_kcycle,1000
pipit_ssm_eco_rate,bench_line_rate_decisions_per_kcycle,1000
pipit_ssm_eco_rate,bench_spill_overflows,0
pipit_ssm_eco_rate,cell_area_um2,15025.5
pipit_ssm_eco_rate,core_area_um2,59058.4
pipit_ssm_eco_rate,die_area_um2,61206.3
pipit_ssm_eco_rate,eco_cells_added_or_moved,75
pipit_ssm_eco_rate,eco_cells_removed,0
pipit_ssm_eco_rate,eco_cells_resized,113
pipit_ssm_eco_rate,excepted_endpoints,16892
pipit_ssm_eco_rate,exceptions,10
pipit_ssm_eco_rate,hold_slack_ns,0.008919
pipit_ssm_eco_rate,max_delays_ns,1.176
pipit_ssm_eco_rate,period_ns,1.176
pipit_ssm_eco_rate,power_mw,138.808
pipit_ssm_eco_rate,setup_slack_ns,0.02786
pipit_ssm_eco_rate,synth_cells,77673
pipit_ssm_eco_rate,timed_endpoints,91403
pipit_ssm_eco_rate,wire_length_um,887433
pipit_ssm_rate,bench_cycles,101643
pipit_ssm_rate,bench_decisions_per_kcycle,1000
pipit_ssm_rate,bench_line_rate_decisions_per_kcycle,1000
pipit_ssm_rate,bench_spill_overflows,0
pipit_ssm_rate,cell_area_um2,15023.8
pipit_ssm_rate,core_area_um2,59058.4
pipit_ssm_rate,die_area_um2,61206.3
pipit_ssm_rate,excepted_endpoints,16892
pipit_ssm_rate,exceptions,10
pipit_ssm_rate,hold_slack_ns,0.009146
pipit_ssm_rate,max_delays_ns,1.176
pipit_ssm_rate,period_ns,1.176
pipit_ssm_rate,power_mw,138.767
pipit_ssm_rate,rate_cells_added_or_moved,1572
pipit_ssm_rate,rate_cells_removed,751
pipit_ssm_rate,rate_cells_resized,2239
pipit_ssm_rate,setup_slack_ns,0.027858
pipit_ssm_rate,synth_cells,77673
pipit_ssm_rate,timed_endpoints,91403
pipit_ssm_rate,wire_length_um,853128
