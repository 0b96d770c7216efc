name,figure,value
sdu,bench_clk_min_phase_ps,444
sdu,bench_clk_switch_cycles,4.53
sdu,bench_frame_cycles,1024
sdu,cell_area_um2,9472.32
sdu,core_area_um2,44291.9
sdu,die_area_um2,46910
sdu,excepted_endpoints,108
sdu,exceptions,37
sdu,hold_slack_ns,0.010596
sdu,max_delays_ns,0.888889
sdu,period_ns,0.888889
sdu,power_mw,208.554
sdu,setup_slack_ns,0.021802
sdu,synth_cells,63962
sdu,timed_endpoints,63286
sdu,wire_length_um,435858
