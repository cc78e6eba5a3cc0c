name,figure,value
base_dft,bench_lane_bits_per_cycle,1536
base_dft,bench_quad_lane_bits_per_cycle,384
base_dft,bench_remap_load_cycles,225
base_dft,bench_virus_end_ns,63271
base_dft,bench_virus_start_ns,61493
base_dft,cell_area_um2,2112.35
base_dft,core_area_um2,114306
base_dft,die_area_um2,115599
base_dft,excepted_endpoints,89161
base_dft,exceptions,26
base_dft,hold_slack_ns,-0.019974
base_dft,max_delays_ns,21.978
base_dft,period_ns,0.889
base_dft,power_mw,220.173
base_dft,setup_slack_ns,-0.133548
base_dft,synth_cells,6280
base_dft,timed_endpoints,41300
base_dft,wire_length_um,138636
lane_quad,bench_lane_bits_per_cycle,1536
lane_quad,bench_quad_lane_bits_per_cycle,384
lane_quad,bench_remap_load_cycles,225
lane_quad,bench_virus_end_ns,63271
lane_quad,bench_virus_start_ns,61493
lane_quad,cell_area_um2,7914.13
lane_quad,core_area_um2,19131.9
lane_quad,die_area_um2,19463.7
lane_quad,excepted_endpoints,39570
lane_quad,exceptions,17
lane_quad,hold_slack_ns,0.008679
lane_quad,max_delays_ns,0.889
lane_quad,period_ns,0.889
lane_quad,power_mw,49.3067
lane_quad,setup_slack_ns,-0.003811
lane_quad,synth_cells,48274
lane_quad,timed_endpoints,84456
lane_quad,wire_length_um,601668
