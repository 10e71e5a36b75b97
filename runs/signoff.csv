name,figure,value
sardinia_fac,bench_cell_latency_cycles,26
sardinia_fac,bench_cycles_per_cell,2
sardinia_fac,cell_area_um2,1.10174e+06
sardinia_fac,core_area_um2,4.47946e+06
sardinia_fac,die_area_um2,4.67052e+06
sardinia_fac,excepted_endpoints,8
sardinia_fac,exceptions,7
sardinia_fac,hold_slack_ns,0.049869
sardinia_fac,max_delays_ns,26.43
sardinia_fac,period_ns,8.81
sardinia_fac,power_mw,53.6754
sardinia_fac,setup_slack_ns,0.574614
sardinia_fac,synth_cells,59482
sardinia_fac,timed_endpoints,41572
sardinia_fac,wire_length_um,3.71602e+06
sardinia_fac_a1,bench_cell_latency_cycles,26
sardinia_fac_a1,bench_cycles_per_cell,2
sardinia_fac_a1,cell_area_um2,1.10174e+06
sardinia_fac_a1,core_area_um2,4.47946e+06
sardinia_fac_a1,die_area_um2,4.67052e+06
sardinia_fac_a1,excepted_endpoints,8
sardinia_fac_a1,exceptions,7
sardinia_fac_a1,hold_slack_ns,0.04987
sardinia_fac_a1,max_delays_ns,26.43
sardinia_fac_a1,period_ns,8.81
sardinia_fac_a1,power_mw,53.6757
sardinia_fac_a1,setup_slack_ns,0.574615
sardinia_fac_a1,synth_cells,59704
sardinia_fac_a1,timed_endpoints,41576
sardinia_fac_a1,touched_cells,0
sardinia_fac_a1,wire_length_um,3.71835e+06
sardinia_fac_cr,bench_cell_latency_cycles,26
sardinia_fac_cr,bench_cycles_per_cell,2
sardinia_fac_cr,cell_area_um2,1.10637e+06
sardinia_fac_cr,core_area_um2,3.93582e+06
sardinia_fac_cr,die_area_um2,4.10996e+06
sardinia_fac_cr,die_aspect,1.25367
sardinia_fac_cr,excepted_endpoints,10
sardinia_fac_cr,exceptions,7
sardinia_fac_cr,hold_slack_ns,0.066772
sardinia_fac_cr,max_delays_ns,25.422
sardinia_fac_cr,period_ns,8.474
sardinia_fac_cr,power_mw,56.1705
sardinia_fac_cr,setup_slack_ns,0.349584
sardinia_fac_cr,synth_cells,59834
sardinia_fac_cr,timed_endpoints,41573
sardinia_fac_cr,wire_length_um,3.67933e+06
sardinia_fac_eco,bench_cell_latency_cycles,26
sardinia_fac_eco,bench_cycles_per_cell,2
sardinia_fac_eco,cell_area_um2,1.10175e+06
sardinia_fac_eco,core_area_um2,4.47946e+06
sardinia_fac_eco,die_area_um2,4.67052e+06
sardinia_fac_eco,excepted_endpoints,8
sardinia_fac_eco,exceptions,7
sardinia_fac_eco,hold_slack_ns,0.049869
sardinia_fac_eco,max_delays_ns,25.422
sardinia_fac_eco,period_ns,8.474
sardinia_fac_eco,power_mw,55.7984
sardinia_fac_eco,setup_slack_ns,0.238614
sardinia_fac_eco,synth_cells,59482
sardinia_fac_eco,timed_endpoints,41572
sardinia_fac_eco,touched_cells,2
sardinia_fac_eco,wire_length_um,3.71602e+06
sardinia_fac_lp,bench_cell_latency_cycles,26
sardinia_fac_lp,bench_cycles_per_cell,2
sardinia_fac_lp,cell_area_um2,1.09931e+06
sardinia_fac_lp,core_area_um2,4.47946e+06
sardinia_fac_lp,die_area_um2,4.67052e+06
sardinia_fac_lp,excepted_endpoints,10
sardinia_fac_lp,exceptions,7
sardinia_fac_lp,hold_slack_ns,0.064741
sardinia_fac_lp,max_delays_ns,25.422
sardinia_fac_lp,period_ns,8.474
sardinia_fac_lp,power_mw,24.97
sardinia_fac_lp,setup_slack_ns,0.579051
sardinia_fac_lp,synth_cells,57965
sardinia_fac_lp,timed_endpoints,42075
sardinia_fac_lp,wire_length_um,3.70561e+06
sardinia_fac_s125,bench_cell_latency_cycles,26
sardinia_fac_s125,bench_cycles_per_cell,2
sardinia_fac_s125,cell_area_um2,1.13299e+06
sardinia_fac_s125,core_area_um2,4.47946e+06
sardinia_fac_s125,die_area_um2,4.67052e+06
sardinia_fac_s125,excepted_endpoints,8
sardinia_fac_s125,exceptions,7
sardinia_fac_s125,hold_slack_ns,0.086323
sardinia_fac_s125,max_delays_ns,24
sardinia_fac_s125,period_ns,8
sardinia_fac_s125,power_mw,61.7127
sardinia_fac_s125,setup_slack_ns,0.066971
sardinia_fac_s125,synth_cells,60461
sardinia_fac_s125,timed_endpoints,42677
sardinia_fac_s125,wire_length_um,3.74246e+06
