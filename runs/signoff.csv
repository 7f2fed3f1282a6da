name,figure,value
lce,bench_record_cycles,12.01
lce,bench_steady_end_ns,9920.7
lce,bench_steady_start_ns,5684.8
lce,cell_area_um2,10274.6
lce,core_area_um2,50934.4
lce,die_area_um2,51920
lce,excepted_endpoints,482
lce,exceptions,17
lce,hold_slack_ns,0.005866
lce,max_delays_ns,11.176
lce,period_ns,1.176
lce,power_mw,94.7835
lce,setup_slack_ns,0.00592
lce,synth_cells,63632
lce,timed_endpoints,70735
lce,wire_length_um,749291
lce_a1,bench_record_cycles,12.01
lce_a1,bench_steady_end_ns,9920.7
lce_a1,bench_steady_start_ns,5684.8
lce_a1,cell_area_um2,10274.6
lce_a1,core_area_um2,50934.4
lce_a1,die_area_um2,51920
lce_a1,excepted_endpoints,482
lce_a1,exceptions,17
lce_a1,hold_slack_ns,0.005866
lce_a1,max_delays_ns,11.176
lce_a1,period_ns,1.176
lce_a1,power_mw,94.7852
lce_a1,setup_slack_ns,0.005915
lce_a1,synth_cells,63652
lce_a1,timed_endpoints,70738
lce_a1,wire_length_um,749883
