name,figure,value
bdm_tile,bench_pixels_per_kcycle,2000
bdm_tile,bench_rescan_latency_cycles,14
bdm_tile,cell_area_um2,452533
bdm_tile,core_area_um2,1.10375e+06
bdm_tile,die_area_um2,1.13747e+06
bdm_tile,excepted_endpoints,0
bdm_tile,exceptions,2
bdm_tile,hold_slack_ns,0.067699
bdm_tile,period_ns,7.299
bdm_tile,power_mw,43.4705
bdm_tile,setup_slack_ns,0.591643
bdm_tile,synth_cells,16707
bdm_tile,timed_endpoints,31938
bdm_tile,wire_length_um,945703
