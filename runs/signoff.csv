name,figure,value
occlusion_filler,bench_cycles,125388
occlusion_filler,bench_cycles_per_block,72
occlusion_filler,bench_cycles_per_candidate,9
occlusion_filler,bench_cycles_per_candidate_after_reset,9.01
occlusion_filler,cell_area_um2,768025
occlusion_filler,core_area_um2,2.77725e+06
occlusion_filler,die_area_um2,2.85489e+06
occlusion_filler,excepted_endpoints,11703
occlusion_filler,exceptions,11
occlusion_filler,hold_slack_ns,0.052994
occlusion_filler,max_delays_ns,8
occlusion_filler,period_ns,8.333
occlusion_filler,power_mw,45.4193
occlusion_filler,setup_slack_ns,0.261436
occlusion_filler,synth_cells,38073
occlusion_filler,timed_endpoints,41649
occlusion_filler,wire_length_um,2.56181e+06
