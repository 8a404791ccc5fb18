name,figure,value
bin_slice,bench_appends_per_cycle,8
bin_slice,bench_cycles,14573
bin_slice,bench_full_screen_appends_per_cycle,3.721
bin_slice,cell_area_um2,7066.46
bin_slice,core_area_um2,15662.4
bin_slice,die_area_um2,15662.4
bin_slice,excepted_endpoints,0
bin_slice,exceptions,2
bin_slice,hold_slack_ns,0.008309
bin_slice,period_ns,0.943
bin_slice,power_mw,69.0989
bin_slice,setup_slack_ns,0.04513
bin_slice,synth_cells,29355
bin_slice,timed_endpoints,50294
bin_slice,wire_length_um,271184
