name,figure,value
daroca_eps,cell_area_um2,4326.63
daroca_eps,core_area_um2,239775
daroca_eps,die_area_um2,242208
daroca_eps,excepted_endpoints,9648
daroca_eps,exceptions,15
daroca_eps,hold_slack_ns,0.012044
daroca_eps,max_delays_ns,16.856
daroca_eps,period_ns,0.952
daroca_eps,setup_slack_ns,0.066372
daroca_eps,synth_cells,12093
daroca_eps,timed_endpoints,27658
daroca_eps,wire_length_um,787354
