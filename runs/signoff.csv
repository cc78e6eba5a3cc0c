name,figure,value
base_dft,bench_bist_end_ns,92071
base_dft,bench_bist_start_ns,87520
base_dft,bench_lane_bits_per_cycle,1536
base_dft,bench_quad_lane_bits_per_cycle,384
base_dft,bench_remap_load_cycles,225
base_dft,bench_virus_end_ns,63271
base_dft,bench_virus_start_ns,61493
base_dft,bench_wrapper_end_ns,72154
base_dft,bench_wrapper_start_ns,10604
base_dft,cell_area_um2,1779.56
base_dft,core_area_um2,114306
base_dft,die_area_um2,115599
base_dft,excepted_endpoints,89121
base_dft,exceptions,26
base_dft,hold_slack_ns,0.006397
base_dft,max_delays_ns,23.756
base_dft,period_ns,0.889
base_dft,power_mw,174.755
base_dft,setup_slack_ns,0.005226
base_dft,synth_cells,12409
base_dft,timed_endpoints,41312
base_dft,wire_length_um,137002
lane_quad,bench_bist_end_ns,92071
lane_quad,bench_bist_start_ns,87520
lane_quad,bench_lane_bits_per_cycle,1536
lane_quad,bench_quad_lane_bits_per_cycle,384
lane_quad,bench_remap_load_cycles,225
lane_quad,bench_virus_end_ns,63271
lane_quad,bench_virus_start_ns,61493
lane_quad,bench_wrapper_end_ns,72154
lane_quad,bench_wrapper_start_ns,10604
lane_quad,cell_area_um2,7878.08
lane_quad,core_area_um2,19131.9
lane_quad,die_area_um2,19463.7
lane_quad,excepted_endpoints,39472
lane_quad,exceptions,17
lane_quad,hold_slack_ns,0.009272
lane_quad,max_delays_ns,0.889
lane_quad,period_ns,0.889
lane_quad,power_mw,39.8587
lane_quad,setup_slack_ns,4.6e-05
lane_quad,synth_cells,48170
lane_quad,timed_endpoints,84415
lane_quad,wire_length_um,610242
