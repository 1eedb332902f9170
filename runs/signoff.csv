name,figure,value
lonavala_vtx,bench_cpl_beats_per_kcycle,1000
lonavala_vtx,bench_cycles_per_small_packet,3.81
lonavala_vtx,bench_cycles_per_spread_packet,28.99
lonavala_vtx,bench_cycles_per_table16_packet,4.2
lonavala_vtx,bench_first_beat_cycles,10
lonavala_vtx,bench_stream_beats_per_kcycle,824
lonavala_vtx,cell_area_um2,17937.6
lonavala_vtx,core_area_um2,63508.1
lonavala_vtx,die_area_um2,65840.9
lonavala_vtx,excepted_endpoints,4594
lonavala_vtx,exceptions,21
lonavala_vtx,hold_slack_ns,0.009962
lonavala_vtx,max_delays_ns,16.111
lonavala_vtx,period_ns,1.111
lonavala_vtx,power_mw,121.719
lonavala_vtx,setup_slack_ns,0.03783
lonavala_vtx,synth_cells,108961
lonavala_vtx,timed_endpoints,94966
lonavala_vtx,wire_length_um,1.43757e+06
lonavala_vtx_revb,bench_cpl_beats_per_kcycle,1000
lonavala_vtx_revb,bench_cut_through_cycles,10
lonavala_vtx_revb,bench_cycles_per_small_packet,3.81
lonavala_vtx_revb,bench_cycles_per_spread_packet,28.99
lonavala_vtx_revb,bench_cycles_per_table16_packet,4.2
lonavala_vtx_revb,bench_first_beat_cycles,10
lonavala_vtx_revb,bench_stream_beats_per_kcycle,824
lonavala_vtx_revb,cell_area_um2,17937.7
lonavala_vtx_revb,core_area_um2,63508.1
lonavala_vtx_revb,die_area_um2,65840.9
lonavala_vtx_revb,excepted_endpoints,4594
lonavala_vtx_revb,exceptions,21
lonavala_vtx_revb,hold_slack_ns,0.010067
lonavala_vtx_revb,max_delays_ns,16.111
lonavala_vtx_revb,period_ns,1.111
lonavala_vtx_revb,power_mw,121.74
lonavala_vtx_revb,setup_slack_ns,0.030852
lonavala_vtx_revb,synth_cells,107659
lonavala_vtx_revb,timed_endpoints,94966
lonavala_vtx_revb,wire_length_um,1.4377e+06
