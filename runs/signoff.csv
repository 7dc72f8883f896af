name,figure,value
aln_tile,bench_clip_cycles,5122
aln_tile,bench_lags_h,16
aln_tile,bench_power_from_ns,7831
aln_tile,bench_power_to_ns,22321
aln_tile,cell_area_um2,2611.13
aln_tile,core_area_um2,4293.29
aln_tile,die_area_um2,4444.45
aln_tile,excepted_endpoints,0
aln_tile,exceptions,1
aln_tile,hold_slack_ns,0.008225
aln_tile,period_ns,0.943
aln_tile,power_mw,6.45531
aln_tile,setup_slack_ns,0.042961
aln_tile,synth_cells,15160
aln_tile,timed_endpoints,16988
aln_tile,wire_length_um,52730.4
