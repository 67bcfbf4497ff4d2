name,figure,value
daroca_eps,bench_entries_per_cycle,4
daroca_eps,bench_long_list_drop_cycles,241
daroca_eps,cell_area_um2,5371.91
daroca_eps,core_area_um2,212901
daroca_eps,die_area_um2,215168
daroca_eps,excepted_endpoints,900
daroca_eps,exceptions,13
daroca_eps,hold_slack_ns,0.014095
daroca_eps,max_delays_ns,16.856
daroca_eps,period_ns,0.952
daroca_eps,power_mw,291.753
daroca_eps,setup_slack_ns,0.095012
daroca_eps,synth_cells,12094
daroca_eps,timed_endpoints,27903
daroca_eps,wire_length_um,794331
daroca_eps_1150,bench_entries_per_cycle,4
daroca_eps_1150,bench_long_list_drop_cycles,241
daroca_eps_1150,cell_area_um2,5371.91
daroca_eps_1150,core_area_um2,212901
daroca_eps_1150,die_area_um2,215168
daroca_eps_1150,excepted_endpoints,900
daroca_eps_1150,exceptions,13
daroca_eps_1150,hold_slack_ns,0.014095
daroca_eps_1150,max_delays_ns,16.607
daroca_eps_1150,period_ns,0.869
daroca_eps_1150,power_mw,316.801
daroca_eps_1150,setup_slack_ns,0.012012
daroca_eps_1150,synth_cells,12094
daroca_eps_1150,timed_endpoints,27903
daroca_eps_1150,wire_length_um,794331
daroca_eps_1150_eco,bench_entries_per_cycle,4
daroca_eps_1150_eco,bench_long_list_drop_cycles,241
daroca_eps_1150_eco,cell_area_um2,5371.91
daroca_eps_1150_eco,core_area_um2,212901
daroca_eps_1150_eco,die_area_um2,215168
daroca_eps_1150_eco,excepted_endpoints,900
daroca_eps_1150_eco,exceptions,13
daroca_eps_1150_eco,hold_slack_ns,0.014095
daroca_eps_1150_eco,max_delays_ns,16.607
daroca_eps_1150_eco,period_ns,0.869
daroca_eps_1150_eco,power_mw,317.206
daroca_eps_1150_eco,setup_slack_ns,0.012012
daroca_eps_1150_eco,synth_cells,12094
daroca_eps_1150_eco,timed_endpoints,27903
daroca_eps_1150_eco,wire_length_um,794331
daroca_eps_eco,bench_entries_per_cycle,4
daroca_eps_eco,bench_long_list_drop_cycles,241
daroca_eps_eco,cell_area_um2,5371.91
daroca_eps_eco,core_area_um2,212901
daroca_eps_eco,die_area_um2,215168
daroca_eps_eco,excepted_endpoints,900
daroca_eps_eco,exceptions,13
daroca_eps_eco,hold_slack_ns,0.014095
daroca_eps_eco,max_delays_ns,16.856
daroca_eps_eco,period_ns,0.952
daroca_eps_eco,power_mw,292.104
daroca_eps_eco,setup_slack_ns,0.095012
daroca_eps_eco,synth_cells,12094
daroca_eps_eco,timed_endpoints,27903
daroca_eps_eco,wire_length_um,794331
eps_slice,bench_entries_per_cycle,4
eps_slice,bench_long_list_drop_cycles,241
eps_slice,cell_area_um2,5653.31
eps_slice,core_area_um2,30516.8
eps_slice,die_area_um2,31316.4
eps_slice,excepted_endpoints,0
eps_slice,exceptions,3
eps_slice,hold_slack_ns,0.012099
eps_slice,period_ns,0.952
eps_slice,power_mw,56.9521
eps_slice,setup_slack_ns,0.113131
eps_slice,synth_cells,22313
eps_slice,timed_endpoints,50141
eps_slice,wire_length_um,338504
eps_slice_1150,bench_entries_per_cycle,4
eps_slice_1150,bench_long_list_drop_cycles,241
eps_slice_1150,cell_area_um2,5653.31
eps_slice_1150,core_area_um2,30516.8
eps_slice_1150,die_area_um2,31316.4
eps_slice_1150,excepted_endpoints,0
eps_slice_1150,exceptions,3
eps_slice_1150,hold_slack_ns,0.012099
eps_slice_1150,period_ns,0.869
eps_slice_1150,power_mw,61.9637
eps_slice_1150,setup_slack_ns,0.030131
eps_slice_1150,synth_cells,22313
eps_slice_1150,timed_endpoints,50141
eps_slice_1150,wire_length_um,338504
eps_slice_1150_eco,bench_entries_per_cycle,4
eps_slice_1150_eco,bench_long_list_drop_cycles,241
eps_slice_1150_eco,cell_area_um2,5653.31
eps_slice_1150_eco,core_area_um2,30516.8
eps_slice_1150_eco,die_area_um2,31316.4
eps_slice_1150_eco,eco_cells,0
eps_slice_1150_eco,excepted_endpoints,0
eps_slice_1150_eco,exceptions,3
eps_slice_1150_eco,hold_slack_ns,0.012099
eps_slice_1150_eco,period_ns,0.869
eps_slice_1150_eco,power_mw,61.9163
eps_slice_1150_eco,setup_slack_ns,0.021913
eps_slice_1150_eco,synth_cells,22208
eps_slice_1150_eco,timed_endpoints,50141
eps_slice_1150_eco,wire_length_um,340033
eps_slice_eco,bench_entries_per_cycle,4
eps_slice_eco,bench_long_list_drop_cycles,241
eps_slice_eco,cell_area_um2,5653.31
eps_slice_eco,core_area_um2,30516.8
eps_slice_eco,die_area_um2,31316.4
eps_slice_eco,eco_cells,0
eps_slice_eco,excepted_endpoints,0
eps_slice_eco,exceptions,3
eps_slice_eco,hold_slack_ns,0.012099
eps_slice_eco,period_ns,0.952
eps_slice_eco,power_mw,56.9019
eps_slice_eco,setup_slack_ns,0.104913
eps_slice_eco,synth_cells,22208
eps_slice_eco,timed_endpoints,50141
eps_slice_eco,wire_length_um,340033
