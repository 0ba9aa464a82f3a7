name,figure,value
vrf_lane-a,bench_accesses_per_cycle,14
vrf_lane-a,bench_accesses_per_cycle_run,13.645
vrf_lane-a,bench_boundary_gap_cycles,0
vrf_lane-a,bench_cycles,1872
vrf_lane-a,bench_load_to_follower_cycles,3
vrf_lane-a,bench_request_to_operand_cycles,5
vrf_lane-a,bench_slot_wait_to_operand_cycles,20
vrf_lane-a,bench_write_to_reader_cycles,3
vrf_lane-a,cell_area_um2,7486.2
vrf_lane-a,core_area_um2,29986.7
vrf_lane-a,die_area_um2,31539.7
vrf_lane-a,excepted_endpoints,708
vrf_lane-a,exceptions,10
vrf_lane-a,hold_slack_ns,0.014292
vrf_lane-a,max_delays_ns,11.176
vrf_lane-a,period_ns,1.176
vrf_lane-a,power_mw,94.8725
vrf_lane-a,setup_slack_ns,0.088789
vrf_lane-a,synth_cells,41512
vrf_lane-a,timed_endpoints,38760
vrf_lane-a,wire_length_um,576543
vrf_lane-b,bench_accesses_per_cycle,14
vrf_lane-b,bench_accesses_per_cycle_run,13.645
vrf_lane-b,bench_boundary_gap_cycles,0
vrf_lane-b,bench_cycles,1872
vrf_lane-b,bench_load_group_to_follower_cycles,5
vrf_lane-b,bench_load_to_follower_cycles,3
vrf_lane-b,bench_request_to_operand_cycles,5
vrf_lane-b,bench_slot_wait_to_operand_cycles,20
vrf_lane-b,bench_write_to_reader_cycles,3
vrf_lane-b,cell_area_um2,7489.76
vrf_lane-b,core_area_um2,29986.7
vrf_lane-b,die_area_um2,31539.7
vrf_lane-b,excepted_endpoints,712
vrf_lane-b,exceptions,10
vrf_lane-b,hold_slack_ns,0.014114
vrf_lane-b,max_delays_ns,11.176
vrf_lane-b,period_ns,1.176
vrf_lane-b,power_mw,94.8764
vrf_lane-b,setup_slack_ns,0.085439
vrf_lane-b,synth_cells,41504
vrf_lane-b,timed_endpoints,38768
vrf_lane-b,wire_length_um,577375
vrf_lane-base,bench_accesses_per_cycle,14
vrf_lane-base,bench_accesses_per_cycle_run,13.645
vrf_lane-base,bench_boundary_gap_cycles,0
vrf_lane-base,bench_cycles,1872
vrf_lane-base,bench_load_to_follower_cycles,5
vrf_lane-base,bench_request_to_operand_cycles,5
vrf_lane-base,bench_slot_wait_to_operand_cycles,20
vrf_lane-base,bench_write_to_reader_cycles,3
vrf_lane-base,cell_area_um2,7485.18
vrf_lane-base,core_area_um2,29986.7
vrf_lane-base,die_area_um2,31539.7
vrf_lane-base,excepted_endpoints,708
vrf_lane-base,exceptions,10
vrf_lane-base,hold_slack_ns,0.014292
vrf_lane-base,max_delays_ns,11.176
vrf_lane-base,period_ns,1.176
vrf_lane-base,power_mw,94.8478
vrf_lane-base,setup_slack_ns,0.088959
vrf_lane-base,synth_cells,41408
vrf_lane-base,timed_endpoints,38744
vrf_lane-base,wire_length_um,576108
