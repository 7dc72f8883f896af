name,figure,value
aln_tile,bench_cycles,10338
aln_tile,bench_power_from_ns,51
aln_tile,bench_power_to_ns,9710
aln_tile,cell_area_um2,2611.13
aln_tile,core_area_um2,4293.29
aln_tile,die_area_um2,4444.45
aln_tile,excepted_endpoints,0
aln_tile,exceptions,1
aln_tile,hold_slack_ns,0.008225
aln_tile,period_ns,0.943
aln_tile,power_mw,7.72683
aln_tile,setup_slack_ns,0.042961
aln_tile,synth_cells,15160
aln_tile,timed_endpoints,16988
aln_tile,wire_length_um,52730.4
aln_tile-eco1,bench_cycles,10338
aln_tile-eco1,bench_power_from_ns,51
aln_tile-eco1,bench_power_to_ns,9710
aln_tile-eco1,cell_area_um2,2611.61
aln_tile-eco1,core_area_um2,4293.29
aln_tile-eco1,die_area_um2,4444.45
aln_tile-eco1,excepted_endpoints,0
aln_tile-eco1,exceptions,1
aln_tile-eco1,hold_slack_ns,0.008225
aln_tile-eco1,period_ns,0.943
aln_tile-eco1,power_mw,7.72689
aln_tile-eco1,setup_slack_ns,0.042961
aln_tile-eco1,synth_cells,15168
aln_tile-eco1,timed_endpoints,16988
aln_tile-eco1,wire_length_um,52734.3
aln_tile_1200,bench_cycles,10338
aln_tile_1200,bench_power_from_ns,45
aln_tile_1200,bench_power_to_ns,8577
aln_tile_1200,cell_area_um2,2708.75
aln_tile_1200,core_area_um2,4293.29
aln_tile_1200,die_area_um2,4444.45
aln_tile_1200,excepted_endpoints,0
aln_tile_1200,exceptions,1
aln_tile_1200,hold_slack_ns,0.008903
aln_tile_1200,period_ns,0.833
aln_tile_1200,power_mw,9.23143
aln_tile_1200,setup_slack_ns,0.037771
aln_tile_1200,synth_cells,15168
aln_tile_1200,timed_endpoints,16988
aln_tile_1200,wire_length_um,54376.5
aln_top,bench_clip_cycles,5122
aln_top,bench_lags_h,16
aln_top,bench_power_from_ns,7831
aln_top,bench_power_to_ns,22321
aln_top,cell_area_um2,5214.1
aln_top,clip_cycles_margin,38
aln_top,core_area_um2,115910
aln_top,die_area_um2,119141
aln_top,excepted_endpoints,476
aln_top,exceptions,11
aln_top,hold_slack_ns,0.008392
aln_top,max_delays_ns,0.943
aln_top,period_ns,0.943
aln_top,power_mw,117.711
aln_top,setup_slack_ns,0.040397
aln_top,synth_cells,19266
aln_top,timed_endpoints,31107
aln_top,wire_length_um,344723
aln_top-eco1,bench_clip_cycles,5122
aln_top-eco1,bench_lags_h,16
aln_top-eco1,bench_power_from_ns,7831
aln_top-eco1,bench_power_to_ns,22321
aln_top-eco1,cell_area_um2,5219.39
aln_top-eco1,clip_cycles_margin,38
aln_top-eco1,core_area_um2,115910
aln_top-eco1,die_area_um2,119141
aln_top-eco1,excepted_endpoints,476
aln_top-eco1,exceptions,11
aln_top-eco1,hold_slack_ns,0.008392
aln_top-eco1,max_delays_ns,0.943
aln_top-eco1,period_ns,0.943
aln_top-eco1,power_mw,117.672
aln_top-eco1,setup_slack_ns,0.040433
aln_top-eco1,synth_cells,19416
aln_top-eco1,timed_endpoints,31107
aln_top-eco1,wire_length_um,344663
aln_top_1200,bench_clip_cycles,5122
aln_top_1200,bench_lags_h,16
aln_top_1200,bench_power_from_ns,6926
aln_top_1200,bench_power_to_ns,19726
aln_top_1200,cell_area_um2,5022.47
aln_top_1200,clip_cycles_margin,38
aln_top_1200,clip_rate_khz,234.377
aln_top_1200,core_area_um2,115910
aln_top_1200,die_area_um2,119141
aln_top_1200,excepted_endpoints,476
aln_top_1200,exceptions,11
aln_top_1200,hold_slack_ns,0.007195
aln_top_1200,max_delays_ns,0.833
aln_top_1200,period_ns,0.833
aln_top_1200,power_mw,136.696
aln_top_1200,setup_slack_ns,0.00968
aln_top_1200,synth_cells,19961
aln_top_1200,timed_endpoints,31107
aln_top_1200,wire_length_um,326538
