name,figure,value
pherkad_jxr,bench_bist_cycles,10255
pherkad_jxr,bench_bits_per_pixel,0.797
pherkad_jxr,bench_coder_bound_from_ns,704038
pherkad_jxr,bench_coder_bound_to_ns,751678
pherkad_jxr,bench_cycles_per_mb,384
pherkad_jxr,bench_halftone_bits_per_pixel,44.029
pherkad_jxr,bench_halftone_nonzero_fraction,0.9921
pherkad_jxr,bench_mpixel_per_s,79.99
pherkad_jxr,bench_nonzero_fraction,0.029
pherkad_jxr,bench_peak_bits_per_pixel,6.636
pherkad_jxr,bench_peak_mpixel_per_s,79.89
pherkad_jxr,bench_peak_nonzero_fraction,0.4287
pherkad_jxr,bench_power_from_ns,1.21924e+06
pherkad_jxr,bench_power_to_ns,1.42049e+06
pherkad_jxr,bench_r5_cycles_per_mb,384
pherkad_jxr,bench_r5_mpixel_per_s,80
pherkad_jxr,bench_strip_start_gap_cycles,115
pherkad_jxr,bench_text_bits_per_pixel,1.794
pherkad_jxr,bench_text_mpixel_per_s,80.03
pherkad_jxr,bench_text_nonzero_fraction,0.0984
pherkad_jxr,cell_area_um2,1.29709e+06
pherkad_jxr,core_area_um2,5.23499e+06
pherkad_jxr,die_area_um2,9.03002e+06
pherkad_jxr,excepted_endpoints,40892
pherkad_jxr,exceptions,30
pherkad_jxr,hold_slack_ns,0.093459
pherkad_jxr,max_delays_ns,58.333
pherkad_jxr,period_ns,8.333
pherkad_jxr,power_mw,79.5496
pherkad_jxr,setup_slack_ns,0.059293
pherkad_jxr,synth_cells,50779
pherkad_jxr,timed_endpoints,110607
pherkad_jxr,wire_length_um,7.37298e+06
pherkad_jxr_eco,bench_bist_cycles,10253
pherkad_jxr_eco,bench_bits_per_pixel,0.801
pherkad_jxr_eco,bench_cycles_per_mb,384
pherkad_jxr_eco,bench_halftone_bits_per_pixel,44.547
pherkad_jxr_eco,bench_halftone_nonzero_fraction,0.9925
pherkad_jxr_eco,bench_mpixel_per_s,79.99
pherkad_jxr_eco,bench_nonzero_fraction,0.0303
pherkad_jxr_eco,bench_power_from_ns,703938
pherkad_jxr_eco,bench_power_to_ns,751578
pherkad_jxr_eco,bench_r5_cycles_per_mb,384
pherkad_jxr_eco,bench_r5_mpixel_per_s,80
pherkad_jxr_eco,bench_strip_start_gap_cycles,115
pherkad_jxr_eco,bench_text_bits_per_pixel,1.834
pherkad_jxr_eco,bench_text_mpixel_per_s,80.01
pherkad_jxr_eco,bench_text_nonzero_fraction,0.1013
pherkad_jxr_eco,cell_area_um2,1.29367e+06
pherkad_jxr_eco,core_area_um2,5.23499e+06
pherkad_jxr_eco,die_area_um2,9.03002e+06
pherkad_jxr_eco,excepted_endpoints,41436
pherkad_jxr_eco,exceptions,30
pherkad_jxr_eco,hold_slack_ns,0.095072
pherkad_jxr_eco,max_delays_ns,58.333
pherkad_jxr_eco,period_ns,8.333
pherkad_jxr_eco,power_mw,69.7662
pherkad_jxr_eco,setup_slack_ns,0.106106
pherkad_jxr_eco,synth_cells,50735
pherkad_jxr_eco,timed_endpoints,110846
pherkad_jxr_eco,wire_length_um,7.53124e+06
