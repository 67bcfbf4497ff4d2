name,figure,value
daroca_eps,bench_entries_per_cycle,4
daroca_eps,bench_long_list_drop_cycles,241
daroca_eps,cell_area_um2,4908.68
daroca_eps,core_area_um2,212901
daroca_eps,die_area_um2,215168
daroca_eps,excepted_endpoints,9734
daroca_eps,exceptions,15
daroca_eps,hold_slack_ns,0.013067
daroca_eps,max_delays_ns,16.856
daroca_eps,period_ns,0.952
daroca_eps,power_mw,480.09
daroca_eps,setup_slack_ns,0.108023
daroca_eps,synth_cells,11734
daroca_eps,timed_endpoints,27785
daroca_eps,wire_length_um,771766
daroca_eps_1150,bench_entries_per_cycle,4
daroca_eps_1150,bench_long_list_drop_cycles,241
daroca_eps_1150,cell_area_um2,4908.68
daroca_eps_1150,core_area_um2,212901
daroca_eps_1150,die_area_um2,215168
daroca_eps_1150,excepted_endpoints,9734
daroca_eps_1150,exceptions,15
daroca_eps_1150,hold_slack_ns,0.013067
daroca_eps_1150,max_delays_ns,16.607
daroca_eps_1150,period_ns,0.869
daroca_eps_1150,power_mw,524.225
daroca_eps_1150,setup_slack_ns,0.025023
daroca_eps_1150,synth_cells,11734
daroca_eps_1150,timed_endpoints,27785
daroca_eps_1150,wire_length_um,771766
daroca_eps_1150_eco,bench_entries_per_cycle,4
daroca_eps_1150_eco,bench_long_list_drop_cycles,241
daroca_eps_1150_eco,cell_area_um2,4908.68
daroca_eps_1150_eco,core_area_um2,212901
daroca_eps_1150_eco,die_area_um2,215168
daroca_eps_1150_eco,excepted_endpoints,9734
daroca_eps_1150_eco,exceptions,15
daroca_eps_1150_eco,hold_slack_ns,0.013067
daroca_eps_1150_eco,max_delays_ns,16.607
daroca_eps_1150_eco,period_ns,0.869
daroca_eps_1150_eco,power_mw,524.672
daroca_eps_1150_eco,setup_slack_ns,0.025023
daroca_eps_1150_eco,synth_cells,11734
daroca_eps_1150_eco,timed_endpoints,27785
daroca_eps_1150_eco,wire_length_um,771766
daroca_eps_eco,bench_entries_per_cycle,4
daroca_eps_eco,bench_long_list_drop_cycles,241
daroca_eps_eco,cell_area_um2,4908.68
daroca_eps_eco,core_area_um2,212901
daroca_eps_eco,die_area_um2,215168
daroca_eps_eco,excepted_endpoints,9734
daroca_eps_eco,exceptions,15
daroca_eps_eco,hold_slack_ns,0.013067
daroca_eps_eco,max_delays_ns,16.856
daroca_eps_eco,period_ns,0.952
daroca_eps_eco,power_mw,480.488
daroca_eps_eco,setup_slack_ns,0.108023
daroca_eps_eco,synth_cells,11734
daroca_eps_eco,timed_endpoints,27785
daroca_eps_eco,wire_length_um,771766
eps_slice,bench_entries_per_cycle,4
eps_slice,bench_long_list_drop_cycles,241
eps_slice,cell_area_um2,5573.69
eps_slice,core_area_um2,30516.8
eps_slice,die_area_um2,31316.4
eps_slice,excepted_endpoints,0
eps_slice,exceptions,3
eps_slice,hold_slack_ns,0.013848
eps_slice,period_ns,0.952
eps_slice,power_mw,85.5924
eps_slice,setup_slack_ns,0.104559
eps_slice,synth_cells,21745
eps_slice,timed_endpoints,50105
eps_slice,wire_length_um,331802
eps_slice_1150,bench_entries_per_cycle,4
eps_slice_1150,bench_long_list_drop_cycles,241
eps_slice_1150,cell_area_um2,5573.69
eps_slice_1150,core_area_um2,30516.8
eps_slice_1150,die_area_um2,31316.4
eps_slice_1150,excepted_endpoints,0
eps_slice_1150,exceptions,3
eps_slice_1150,hold_slack_ns,0.013848
eps_slice_1150,period_ns,0.869
eps_slice_1150,power_mw,93.443
eps_slice_1150,setup_slack_ns,0.021559
eps_slice_1150,synth_cells,21745
eps_slice_1150,timed_endpoints,50105
eps_slice_1150,wire_length_um,331802
eps_slice_1150_eco,bench_entries_per_cycle,4
eps_slice_1150_eco,bench_long_list_drop_cycles,241
eps_slice_1150_eco,cell_area_um2,5573.69
eps_slice_1150_eco,core_area_um2,30516.8
eps_slice_1150_eco,die_area_um2,31316.4
eps_slice_1150_eco,eco_cells,0
eps_slice_1150_eco,excepted_endpoints,0
eps_slice_1150_eco,exceptions,3
eps_slice_1150_eco,hold_slack_ns,0.013848
eps_slice_1150_eco,period_ns,0.869
eps_slice_1150_eco,power_mw,93.3978
eps_slice_1150_eco,setup_slack_ns,0.022783
eps_slice_1150_eco,synth_cells,21842
eps_slice_1150_eco,timed_endpoints,50105
eps_slice_1150_eco,wire_length_um,333366
eps_slice_eco,bench_entries_per_cycle,4
eps_slice_eco,bench_long_list_drop_cycles,241
eps_slice_eco,cell_area_um2,5573.69
eps_slice_eco,core_area_um2,30516.8
eps_slice_eco,die_area_um2,31316.4
eps_slice_eco,eco_cells,0
eps_slice_eco,excepted_endpoints,0
eps_slice_eco,exceptions,3
eps_slice_eco,hold_slack_ns,0.013848
eps_slice_eco,period_ns,0.952
eps_slice_eco,power_mw,85.546
eps_slice_eco,setup_slack_ns,0.105783
eps_slice_eco,synth_cells,21842
eps_slice_eco,timed_endpoints,50105
eps_slice_eco,wire_length_um,333366
