name,figure,value
bdm_tile,bench_pixels_per_kcycle,500
bdm_tile,cell_area_um2,453836
bdm_tile,core_area_um2,1.10486e+06
bdm_tile,die_area_um2,1.1386e+06
bdm_tile,excepted_endpoints,0
bdm_tile,exceptions,3
bdm_tile,hold_slack_ns,0.066426
bdm_tile,period_ns,7.299
bdm_tile,power_mw,44.8363
bdm_tile,setup_slack_ns,0.951112
bdm_tile,synth_cells,16808
bdm_tile,timed_endpoints,31866
bdm_tile,wire_length_um,946466
bdm_tile_160,bench_pixels_per_kcycle,500
bdm_tile_160,cell_area_um2,457539
bdm_tile_160,core_area_um2,1.10486e+06
bdm_tile_160,die_area_um2,1.1386e+06
bdm_tile_160,excepted_endpoints,0
bdm_tile_160,exceptions,3
bdm_tile_160,hold_slack_ns,0.078933
bdm_tile_160,period_ns,6.25
bdm_tile_160,power_mw,52.5636
bdm_tile_160,setup_slack_ns,0.386015
bdm_tile_160,synth_cells,16808
bdm_tile_160,timed_endpoints,31866
bdm_tile_160,wire_length_um,969963
bdm_tile_160lp,bench_pixels_per_kcycle,500
bdm_tile_160lp,cell_area_um2,463242
bdm_tile_160lp,core_area_um2,1.10486e+06
bdm_tile_160lp,die_area_um2,1.1386e+06
bdm_tile_160lp,excepted_endpoints,0
bdm_tile_160lp,exceptions,3
bdm_tile_160lp,hold_slack_ns,0.065053
bdm_tile_160lp,period_ns,6.25
bdm_tile_160lp,power_mw,42.1293
bdm_tile_160lp,setup_slack_ns,0.150269
bdm_tile_160lp,synth_cells,16821
bdm_tile_160lp,timed_endpoints,31916
bdm_tile_160lp,wire_length_um,989207
bdm_tile_compact,bench_pixels_per_kcycle,500
bdm_tile_compact,cell_area_um2,382454
bdm_tile_compact,core_area_um2,970777
bdm_tile_compact,die_area_um2,1.00248e+06
bdm_tile_compact,excepted_endpoints,0
bdm_tile_compact,exceptions,3
bdm_tile_compact,hold_slack_ns,0.063296
bdm_tile_compact,period_ns,6.25
bdm_tile_compact,power_mw,39.8626
bdm_tile_compact,setup_slack_ns,0
bdm_tile_compact,synth_cells,16913
bdm_tile_compact,timed_endpoints,25772
bdm_tile_compact,wire_length_um,891228
bdm_tile_dft,bench_pixels_per_kcycle,500
bdm_tile_dft,cell_area_um2,382454
bdm_tile_dft,core_area_um2,970777
bdm_tile_dft,die_area_um2,1.00248e+06
bdm_tile_dft,excepted_endpoints,0
bdm_tile_dft,exceptions,4
bdm_tile_dft,hold_slack_ns,0.063304
bdm_tile_dft,period_ns,6.25
bdm_tile_dft,power_mw,39.8643
bdm_tile_dft,setup_slack_ns,0
bdm_tile_dft,synth_cells,16896
bdm_tile_dft,timed_endpoints,25869
bdm_tile_dft,wire_length_um,891482
bdm_tile_eco,bench_pixels_per_kcycle,500
bdm_tile_eco,cell_area_um2,458129
bdm_tile_eco,core_area_um2,1.10486e+06
bdm_tile_eco,die_area_um2,1.1386e+06
bdm_tile_eco,excepted_endpoints,0
bdm_tile_eco,exceptions,3
bdm_tile_eco,hold_slack_ns,0.066474
bdm_tile_eco,period_ns,7.299
bdm_tile_eco,power_mw,44.8384
bdm_tile_eco,setup_slack_ns,0.951114
bdm_tile_eco,synth_cells,16808
bdm_tile_eco,timed_endpoints,31866
bdm_tile_eco,wire_length_um,948927
bdm_top,bench_pixels_per_kcycle,2000
bdm_top,bench_rescan_latency_cycles,14
bdm_top,cell_area_um2,363506
bdm_top,core_area_um2,954487
bdm_top,die_area_um2,5.82807e+06
bdm_top,excepted_endpoints,0
bdm_top,exceptions,3
bdm_top,hold_slack_ns,0.060813
bdm_top,period_ns,7.299
bdm_top,power_mw,208.801
bdm_top,setup_slack_ns,0.970314
bdm_top,synth_cells,15376
bdm_top,timed_endpoints,24139
bdm_top,wire_length_um,1.72159e+06
bdm_top_160,bench_pixels_per_kcycle,2000
bdm_top_160,bench_rescan_latency_cycles,14
bdm_top_160,cell_area_um2,370343
bdm_top_160,core_area_um2,954487
bdm_top_160,die_area_um2,5.82807e+06
bdm_top_160,excepted_endpoints,0
bdm_top_160,exceptions,3
bdm_top_160,hold_slack_ns,0.128273
bdm_top_160,period_ns,6.25
bdm_top_160,power_mw,245.167
bdm_top_160,setup_slack_ns,0.533211
bdm_top_160,synth_cells,15855
bdm_top_160,timed_endpoints,24587
bdm_top_160,wire_length_um,1.70423e+06
bdm_top_160lp,bench_pixels_per_kcycle,2000
bdm_top_160lp,bench_rescan_latency_cycles,14
bdm_top_160lp,cell_area_um2,360721
bdm_top_160lp,core_area_um2,954487
bdm_top_160lp,die_area_um2,5.82807e+06
bdm_top_160lp,excepted_endpoints,0
bdm_top_160lp,exceptions,3
bdm_top_160lp,hold_slack_ns,0.043858
bdm_top_160lp,period_ns,6.25
bdm_top_160lp,power_mw,185.108
bdm_top_160lp,power_without_macros_mw,16.5905
bdm_top_160lp,setup_slack_ns,0.323479
bdm_top_160lp,synth_cells,11835
bdm_top_160lp,timed_endpoints,24741
bdm_top_160lp,wire_length_um,1.53422e+06
bdm_top_compact,bench_pixels_per_kcycle,2000
bdm_top_compact,bench_rescan_latency_cycles,14
bdm_top_compact,cell_area_um2,357206
bdm_top_compact,core_area_um2,964658
bdm_top_compact,die_area_um2,5.27636e+06
bdm_top_compact,excepted_endpoints,0
bdm_top_compact,exceptions,3
bdm_top_compact,hold_slack_ns,0.084051
bdm_top_compact,period_ns,6.25
bdm_top_compact,power_mw,175.63
bdm_top_compact,power_without_macros_mw,16.1792
bdm_top_compact,setup_slack_ns,0.526736
bdm_top_compact,synth_cells,11835
bdm_top_compact,timed_endpoints,24757
bdm_top_compact,wire_length_um,1.58708e+06
bdm_top_dft,bench_pixels_per_kcycle,2000
bdm_top_dft,bench_rescan_latency_cycles,14
bdm_top_dft,cell_area_um2,357206
bdm_top_dft,core_area_um2,964658
bdm_top_dft,die_area_um2,5.27636e+06
bdm_top_dft,excepted_endpoints,0
bdm_top_dft,exceptions,4
bdm_top_dft,hold_slack_ns,0.084116
bdm_top_dft,period_ns,6.25
bdm_top_dft,power_mw,175.638
bdm_top_dft,power_without_macros_mw,16.1801
bdm_top_dft,setup_slack_ns,0.526778
bdm_top_dft,synth_cells,11809
bdm_top_dft,timed_endpoints,24822
bdm_top_dft,wire_length_um,1.5861e+06
bdm_top_eco,bench_pixels_per_kcycle,2000
bdm_top_eco,bench_rescan_latency_cycles,14
bdm_top_eco,cell_area_um2,384214
bdm_top_eco,core_area_um2,954487
bdm_top_eco,die_area_um2,5.82807e+06
bdm_top_eco,excepted_endpoints,0
bdm_top_eco,exceptions,3
bdm_top_eco,hold_slack_ns,0.121765
bdm_top_eco,period_ns,7.299
bdm_top_eco,power_mw,209.693
bdm_top_eco,setup_slack_ns,0.572521
bdm_top_eco,synth_cells,16640
bdm_top_eco,timed_endpoints,24587
bdm_top_eco,wire_length_um,1.84736e+06
bdm_top_eco2,bench_pixels_per_kcycle,2000
bdm_top_eco2,bench_rescan_latency_cycles,14
bdm_top_eco2,cell_area_um2,384214
bdm_top_eco2,core_area_um2,954487
bdm_top_eco2,die_area_um2,5.82807e+06
bdm_top_eco2,excepted_endpoints,0
bdm_top_eco2,exceptions,3
bdm_top_eco2,hold_slack_ns,0.121764
bdm_top_eco2,period_ns,7.299
bdm_top_eco2,power_mw,209.694
bdm_top_eco2,setup_slack_ns,0.286481
bdm_top_eco2,synth_cells,15921
bdm_top_eco2,timed_endpoints,24587
bdm_top_eco2,wire_length_um,1.8483e+06
