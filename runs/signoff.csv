name,figure,value
sdu,bench_clk_min_phase_ps,444
sdu,bench_clk_switch_cycles,4.53
sdu,bench_frame_cycles,1024
sdu,cell_area_um2,9577.47
sdu,core_area_um2,44291.9
sdu,die_area_um2,46910
sdu,excepted_endpoints,92
sdu,exceptions,33
sdu,hold_slack_ns,0.001975
sdu,max_delays_ns,0.888889
sdu,period_ns,0.888889
sdu,power_mw,209.027
sdu,setup_slack_ns,0.00258
sdu,synth_cells,64459
sdu,timed_endpoints,63278
sdu,wire_length_um,416229
