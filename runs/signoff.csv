name,figure,value
thrymr_mxd,bench_cycles,13595
thrymr_mxd,bench_forward_cycles,3
thrymr_mxd,bench_pairs_per_cycle_x1000,925
thrymr_mxd,bench_tile_load_cycles,67
thrymr_mxd,cell_area_um2,16664.3
thrymr_mxd,core_area_um2,91452.8
thrymr_mxd,die_area_um2,94247.5
thrymr_mxd,excepted_endpoints,7158
thrymr_mxd,exceptions,10
thrymr_mxd,hold_slack_ns,0.005249
thrymr_mxd,max_delays_ns,11.071
thrymr_mxd,period_ns,1.071
thrymr_mxd,power_mw,193.852
thrymr_mxd,setup_slack_ns,0.075876
thrymr_mxd,std_cell_power_mw,38.1241
thrymr_mxd,synth_cells,66741
thrymr_mxd,timed_endpoints,98309
thrymr_mxd,wire_length_um,1.95396e+06
thrymr_mxd_b0,bench_cycles,13595
thrymr_mxd_b0,bench_forward_cycles,3
thrymr_mxd_b0,bench_pairs_per_cycle_x1000,925
thrymr_mxd_b0,bench_tile_load_cycles,67
thrymr_mxd_b0,cell_area_um2,16679.5
thrymr_mxd_b0,core_area_um2,91452.8
thrymr_mxd_b0,die_area_um2,94247.5
thrymr_mxd_b0,eco_cells_pct,0.319514
thrymr_mxd_b0,excepted_endpoints,7158
thrymr_mxd_b0,exceptions,10
thrymr_mxd_b0,hold_slack_ns,0.004044
thrymr_mxd_b0,max_delays_ns,11.071
thrymr_mxd_b0,period_ns,1.071
thrymr_mxd_b0,power_mw,193.855
thrymr_mxd_b0,setup_slack_ns,0.075805
thrymr_mxd_b0,synth_cells,66741
thrymr_mxd_b0,timed_endpoints,98309
thrymr_mxd_b0,wire_length_um,1.95419e+06
