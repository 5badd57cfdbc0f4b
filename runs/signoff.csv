name,figure,value
eliasite_srch,bench_lanes,14
eliasite_srch,bench_search_cycles,37991
eliasite_srch,bench_slot_cycles,39554
eliasite_srch,cell_area_um2,603237
eliasite_srch,core_area_um2,4.95835e+06
eliasite_srch,die_area_um2,5.15397e+06
eliasite_srch,die_aspect,1.58481
eliasite_srch,excepted_endpoints,18460
eliasite_srch,exceptions,36
eliasite_srch,hold_slack_ns,0.096657
eliasite_srch,max_delays_ns,12.8
eliasite_srch,period_ns,12.8
eliasite_srch,power_mw,92.7919
eliasite_srch,search_overhead,1.01447
eliasite_srch,setup_slack_ns,0.148495
eliasite_srch,synth_cells,41739
eliasite_srch,timed_endpoints,56721
eliasite_srch,wire_length_um,3.42304e+06
eliasite_srch_abort,bench_lanes,14
eliasite_srch_abort,bench_search_cycles,37991
eliasite_srch_abort,bench_slot_cycles,39554
eliasite_srch_abort,cell_area_um2,603237
eliasite_srch_abort,core_area_um2,4.95835e+06
eliasite_srch_abort,die_area_um2,5.15397e+06
eliasite_srch_abort,die_aspect,1.58481
eliasite_srch_abort,excepted_endpoints,18460
eliasite_srch_abort,exceptions,36
eliasite_srch_abort,hold_slack_ns,0.096156
eliasite_srch_abort,max_delays_ns,12.8
eliasite_srch_abort,period_ns,12.8
eliasite_srch_abort,power_mw,92.7922
eliasite_srch_abort,search_overhead,1.01447
eliasite_srch_abort,setup_slack_ns,0.148625
eliasite_srch_abort,synth_cells,41696
eliasite_srch_abort,timed_endpoints,56721
eliasite_srch_abort,wire_length_um,3.42509e+06
eliasite_srch_resets,bench_lanes,14
eliasite_srch_resets,bench_search_cycles,37991
eliasite_srch_resets,bench_slot_cycles,39554
eliasite_srch_resets,cell_area_um2,603237
eliasite_srch_resets,core_area_um2,4.95835e+06
eliasite_srch_resets,die_area_um2,5.15397e+06
eliasite_srch_resets,die_aspect,1.58481
eliasite_srch_resets,excepted_endpoints,18462
eliasite_srch_resets,exceptions,36
eliasite_srch_resets,hold_slack_ns,0.096158
eliasite_srch_resets,max_delays_ns,12.8
eliasite_srch_resets,period_ns,12.8
eliasite_srch_resets,power_mw,92.8123
eliasite_srch_resets,search_overhead,1.01447
eliasite_srch_resets,setup_slack_ns,0.148488
eliasite_srch_resets,synth_cells,41511
eliasite_srch_resets,timed_endpoints,56729
eliasite_srch_resets,wire_length_um,3.42691e+06
