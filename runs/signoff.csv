name,figure,value
bgu,bench_cycles_per_entry,8
bgu,bench_lanes,4
bgu,bench_steady_from_ns,1991.4
bgu,bench_steady_to_ns,8715
bgu,cell_area_um2,8179.41
bgu,core_area_um2,28385.5
bgu,cycles_per_entry_times_lanes,32
bgu,die_area_um2,30223.8
bgu,excepted_endpoints,5882
bgu,exceptions,20
bgu,hold_slack_ns,0.006936
bgu,max_delays_ns,15.938
bgu,period_ns,0.938
bgu,power_mw,89.3395
bgu,setup_slack_ns,0.020837
bgu,synth_cells,54361
bgu,timed_endpoints,37428
bgu,wire_length_um,360340
