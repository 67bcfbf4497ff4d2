name,figure,value
daroca_eps,bench_entries_per_cycle,4
daroca_eps,bench_long_list_drop_cycles,241
daroca_eps,cell_area_um2,4711.08
daroca_eps,core_area_um2,212901
daroca_eps,die_area_um2,215168
daroca_eps,excepted_endpoints,9736
daroca_eps,exceptions,15
daroca_eps,hold_slack_ns,0.012879
daroca_eps,max_delays_ns,16.856
daroca_eps,period_ns,0.952
daroca_eps,power_mw,478.565
daroca_eps,setup_slack_ns,0.064763
daroca_eps,synth_cells,11751
daroca_eps,timed_endpoints,27788
daroca_eps,wire_length_um,763830
daroca_eps_eco,bench_entries_per_cycle,4
daroca_eps_eco,bench_long_list_drop_cycles,241
daroca_eps_eco,cell_area_um2,4711.08
daroca_eps_eco,core_area_um2,212901
daroca_eps_eco,die_area_um2,215168
daroca_eps_eco,eco_cells,0
daroca_eps_eco,excepted_endpoints,9736
daroca_eps_eco,exceptions,15
daroca_eps_eco,hold_slack_ns,0.012879
daroca_eps_eco,max_delays_ns,16.856
daroca_eps_eco,period_ns,0.952
daroca_eps_eco,power_mw,478.979
daroca_eps_eco,setup_slack_ns,0.06476
daroca_eps_eco,synth_cells,11751
daroca_eps_eco,timed_endpoints,27788
daroca_eps_eco,wire_length_um,763830
eps_slice,bench_entries_per_cycle,4
eps_slice,bench_long_list_drop_cycles,241
eps_slice,cell_area_um2,5447.02
eps_slice,core_area_um2,30516.8
eps_slice,die_area_um2,31316.4
eps_slice,excepted_endpoints,0
eps_slice,exceptions,3
eps_slice,hold_slack_ns,0.015662
eps_slice,period_ns,0.952
eps_slice,power_mw,85.2998
eps_slice,setup_slack_ns,0.012279
eps_slice,synth_cells,21768
eps_slice,timed_endpoints,50105
eps_slice,wire_length_um,326879
eps_slice_eco,bench_entries_per_cycle,4
eps_slice_eco,bench_long_list_drop_cycles,241
eps_slice_eco,cell_area_um2,5447.02
eps_slice_eco,core_area_um2,30516.8
eps_slice_eco,die_area_um2,31316.4
eps_slice_eco,eco_cells,0
eps_slice_eco,excepted_endpoints,0
eps_slice_eco,exceptions,3
eps_slice_eco,hold_slack_ns,0.015337
eps_slice_eco,period_ns,0.952
eps_slice_eco,power_mw,85.2622
eps_slice_eco,setup_slack_ns,0.011502
eps_slice_eco,synth_cells,21784
eps_slice_eco,timed_endpoints,50105
eps_slice_eco,wire_length_um,328501
