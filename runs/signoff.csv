name,figure,value
thrymr_mxd,bench_cycles,12897
thrymr_mxd,bench_forward_cycles,3
thrymr_mxd,bench_pairs_per_cycle_x1000,925
thrymr_mxd,bench_tile_load_cycles,67
thrymr_mxd,cell_area_um2,17653.9
thrymr_mxd,core_area_um2,91452.8
thrymr_mxd,die_area_um2,94247.5
thrymr_mxd,excepted_endpoints,7142
thrymr_mxd,exceptions,10
thrymr_mxd,hold_slack_ns,0.000573
thrymr_mxd,max_delays_ns,11.071
thrymr_mxd,period_ns,1.071
thrymr_mxd,power_mw,195.837
thrymr_mxd,setup_slack_ns,0.075271
thrymr_mxd,synth_cells,65951
thrymr_mxd,timed_endpoints,98205
thrymr_mxd,wire_length_um,1.98274e+06
