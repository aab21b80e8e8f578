name,figure,value
bev_fusion,bench_cycles,141717
bev_fusion,bench_lift_latency_cycles,17
bev_fusion,bench_single_bank_updates,3500
bev_fusion,bench_sustained_updates,34349
bev_fusion,cell_area_um2,1.16699e+06
bev_fusion,core_area_um2,2.81872e+06
bev_fusion,die_area_um2,2.89411e+06
bev_fusion,excepted_endpoints,18
bev_fusion,exceptions,8
bev_fusion,hold_slack_ns,0.011921
bev_fusion,max_delays_ns,8.7
bev_fusion,period_ns,8.7
bev_fusion,power_mw,71.7557
bev_fusion,setup_slack_ns,0.079381
bev_fusion,synth_cells,48387
bev_fusion,timed_endpoints,36388
bev_fusion,wire_length_um,4.08422e+06
