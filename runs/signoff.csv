name,figure,value
lonavala_vtx,bench_cpl_beats_per_kcycle,1000
lonavala_vtx,bench_cycles_per_small_packet,3.84
lonavala_vtx,bench_cycles_per_spread_packet,27.76
lonavala_vtx,bench_cycles_per_table16_packet,3.97
lonavala_vtx,bench_first_beat_cycles,10
lonavala_vtx,bench_stream_beats_per_kcycle,830
lonavala_vtx,cell_area_um2,18251.7
lonavala_vtx,core_area_um2,65057.1
lonavala_vtx,die_area_um2,67417.9
lonavala_vtx,excepted_endpoints,4816
lonavala_vtx,exceptions,21
lonavala_vtx,hold_slack_ns,0.008095
lonavala_vtx,max_delays_ns,16.111
lonavala_vtx,period_ns,1.111
lonavala_vtx,power_mw,123.316
lonavala_vtx,setup_slack_ns,0.027889
lonavala_vtx,synth_cells,109099
lonavala_vtx,timed_endpoints,95666
lonavala_vtx,wire_length_um,1.47288e+06
lonavala_vtx_revb,bench_cpl_beats_per_kcycle,1000
lonavala_vtx_revb,bench_cut_through_cycles,10
lonavala_vtx_revb,bench_cycles_per_small_packet,3.84
lonavala_vtx_revb,bench_cycles_per_spread_packet,27.76
lonavala_vtx_revb,bench_cycles_per_table16_packet,3.97
lonavala_vtx_revb,bench_first_beat_cycles,10
lonavala_vtx_revb,bench_stream_beats_per_kcycle,830
lonavala_vtx_revb,cell_area_um2,18262.3
lonavala_vtx_revb,core_area_um2,65057.1
lonavala_vtx_revb,die_area_um2,67417.9
lonavala_vtx_revb,excepted_endpoints,4816
lonavala_vtx_revb,exceptions,21
lonavala_vtx_revb,hold_slack_ns,0.008095
lonavala_vtx_revb,max_delays_ns,16.111
lonavala_vtx_revb,period_ns,1.111
lonavala_vtx_revb,power_mw,123.342
lonavala_vtx_revb,setup_slack_ns,0.027939
lonavala_vtx_revb,synth_cells,110161
lonavala_vtx_revb,timed_endpoints,95666
lonavala_vtx_revb,wire_length_um,1.4738e+06
