name,figure,value
pipit_ssm,bench_cycles,101643
pipit_ssm,bench_decisions_per_kcycle,1000
pipit_ssm,bench_line_rate_decisions_per_kcycle,1000
pipit_ssm,bench_spill_overflows,0
pipit_ssm,cell_area_um2,15099
pipit_ssm,core_area_um2,59058.4
pipit_ssm,die_area_um2,61206.3
pipit_ssm,excepted_endpoints,16964
pipit_ssm,exceptions,10
pipit_ssm,hold_slack_ns,0.00821
pipit_ssm,max_delays_ns,1.176
pipit_ssm,period_ns,1.176
pipit_ssm,power_mw,138.88
pipit_ssm,setup_slack_ns,0.148008
pipit_ssm,synth_cells,78111
pipit_ssm,timed_endpoints,91599
pipit_ssm,wire_length_um,847183
pipit_ssm_950,bench_cycles,107510
pipit_ssm_950,bench_decisions_per_kcycle,1000
pipit_ssm_950,bench_line_rate_decisions_per_kcycle,1000
pipit_ssm_950,bench_spill_overflows,0
pipit_ssm_950,cell_area_um2,15099
pipit_ssm_950,core_area_um2,59058.4
pipit_ssm_950,die_area_um2,61206.3
pipit_ssm_950,excepted_endpoints,16964
pipit_ssm_950,exceptions,10
pipit_ssm_950,hold_slack_ns,0.00821
pipit_ssm_950,max_delays_ns,1.0526
pipit_ssm_950,period_ns,1.0526
pipit_ssm_950,power_mw,154.865
pipit_ssm_950,setup_slack_ns,0.024608
pipit_ssm_950,synth_cells,78111
pipit_ssm_950,timed_endpoints,91599
pipit_ssm_950,wire_length_um,847183
pipit_ssm_950_eco,bench_cycles,107510
pipit_ssm_950_eco,bench_decisions_per_kcycle,1000
pipit_ssm_950_eco,bench_line_rate_decisions_per_kcycle,1000
pipit_ssm_950_eco,bench_spill_overflows,0
pipit_ssm_950_eco,cell_area_um2,15102.2
pipit_ssm_950_eco,core_area_um2,59058.4
pipit_ssm_950_eco,die_area_um2,61206.3
pipit_ssm_950_eco,eco_cells_added_or_moved,143
pipit_ssm_950_eco,eco_cells_removed,0
pipit_ssm_950_eco,eco_cells_resized,222
pipit_ssm_950_eco,excepted_endpoints,16964
pipit_ssm_950_eco,exceptions,10
pipit_ssm_950_eco,hold_slack_ns,0.008499
pipit_ssm_950_eco,max_delays_ns,1.0526
pipit_ssm_950_eco,period_ns,1.0526
pipit_ssm_950_eco,power_mw,154.915
pipit_ssm_950_eco,setup_slack_ns,0.024605
pipit_ssm_950_eco,synth_cells,78111
pipit_ssm_950_eco,timed_endpoints,91599
pipit_ssm_950_eco,wire_length_um,885537
pipit_ssm_eco,bench_cycles,101643
pipit_ssm_eco,bench_decisions_per_kcycle,1000
pipit_ssm_eco,bench_line_rate_decisions_per_kcycle,1000
pipit_ssm_eco,bench_spill_overflows,0
pipit_ssm_eco,cell_area_um2,15102.2
pipit_ssm_eco,core_area_um2,59058.4
pipit_ssm_eco,die_area_um2,61206.3
pipit_ssm_eco,eco_cells_added_or_moved,143
pipit_ssm_eco,eco_cells_removed,0
pipit_ssm_eco,eco_cells_resized,222
pipit_ssm_eco,excepted_endpoints,16964
pipit_ssm_eco,exceptions,10
pipit_ssm_eco,hold_slack_ns,0.008499
pipit_ssm_eco,max_delays_ns,1.176
pipit_ssm_eco,period_ns,1.176
pipit_ssm_eco,power_mw,138.926
pipit_ssm_eco,setup_slack_ns,0.148005
pipit_ssm_eco,synth_cells,78111
pipit_ssm_eco,timed_endpoints,91599
pipit_ssm_eco,wire_length_um,885537
