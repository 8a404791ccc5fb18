name,figure,value
bin_slice,bench_appends_per_cycle,8
bin_slice,bench_cycles,14573
bin_slice,bench_full_screen_appends_per_cycle,3.721
bin_slice,bench_open_patches_appends_per_cycle,5.06
bin_slice,cell_area_um2,6737.23
bin_slice,core_area_um2,15074.6
bin_slice,die_area_um2,15116.5
bin_slice,excepted_endpoints,0
bin_slice,exceptions,2
bin_slice,hold_slack_ns,0.007167
bin_slice,period_ns,0.943
bin_slice,power_mw,68.9549
bin_slice,setup_slack_ns,0.046085
bin_slice,synth_cells,28099
bin_slice,timed_endpoints,47966
bin_slice,wire_length_um,259095
tile_sorter,bench_appends_per_cycle,8
tile_sorter,bench_cycles,14573
tile_sorter,bench_full_screen_appends_per_cycle,3.721
tile_sorter,bench_open_patches_appends_per_cycle,5.06
tile_sorter,cell_area_um2,12020.9
tile_sorter,core_area_um2,143831
tile_sorter,die_area_um2,144174
tile_sorter,excepted_endpoints,658
tile_sorter,exceptions,16
tile_sorter,hold_slack_ns,0.00623
tile_sorter,max_delays_ns,10.943
tile_sorter,period_ns,0.943
tile_sorter,power_mw,568.345
tile_sorter,setup_slack_ns,0.026936
tile_sorter,synth_cells,43532
tile_sorter,timed_endpoints,81780
tile_sorter,wire_length_um,1.31896e+06
