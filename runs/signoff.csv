name,figure,value
sdu,bench_clk_min_phase_ps,444
sdu,bench_clk_switch_cycles,4.53
sdu,bench_frame_cycles,1024
sdu,cell_area_um2,9492.05
sdu,core_area_um2,44291.9
sdu,die_area_um2,46910
sdu,excepted_endpoints,108
sdu,exceptions,37
sdu,hold_slack_ns,0.007651
sdu,max_delays_ns,0.888889
sdu,period_ns,0.888889
sdu,power_mw,208.677
sdu,setup_slack_ns,0.017076
sdu,synth_cells,64287
sdu,timed_endpoints,63447
sdu,wire_length_um,441090
sdu_eco,bench_clk_min_phase_ps,444
sdu_eco,bench_clk_switch_cycles,4.53
sdu_eco,bench_frame_cycles,1024
sdu_eco,cell_area_um2,9472.32
sdu_eco,core_area_um2,44291.9
sdu_eco,die_area_um2,46910
sdu_eco,excepted_endpoints,108
sdu_eco,exceptions,37
sdu_eco,hold_slack_ns,0.010599
sdu_eco,max_delays_ns,0.888889
sdu_eco,period_ns,0.888889
sdu_eco,power_mw,208.572
sdu_eco,setup_slack_ns,0.021802
sdu_eco,synth_cells,64498
sdu_eco,timed_endpoints,63286
sdu_eco,wire_length_um,436692
