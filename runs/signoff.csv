name,figure,value
lonavala_vtx,bench_cpl_beats_per_kcycle,1000
lonavala_vtx,bench_cycles_per_small_packet,3.81
lonavala_vtx,bench_cycles_per_spread_packet,29.17
lonavala_vtx,bench_first_beat_cycles,10
lonavala_vtx,bench_stream_beats_per_kcycle,829
lonavala_vtx,cell_area_um2,18390.6
lonavala_vtx,core_area_um2,63508.1
lonavala_vtx,die_area_um2,65840.9
lonavala_vtx,excepted_endpoints,4698
lonavala_vtx,exceptions,21
lonavala_vtx,hold_slack_ns,-0.016722
lonavala_vtx,max_delays_ns,16.111
lonavala_vtx,period_ns,1.111
lonavala_vtx,power_mw,122.112
lonavala_vtx,setup_slack_ns,-0.040637
lonavala_vtx,synth_cells,106173
lonavala_vtx,timed_endpoints,95004
lonavala_vtx,wire_length_um,1.47364e+06
