name,figure,value
vrf_lane-b,bench_accesses_per_cycle,14
vrf_lane-b,bench_accesses_per_cycle_run,13.645
vrf_lane-b,bench_boundary_gap_cycles,0
vrf_lane-b,bench_cycles,1872
vrf_lane-b,bench_load_group_to_follower_cycles,5
vrf_lane-b,bench_load_to_follower_cycles,3
vrf_lane-b,bench_request_to_operand_cycles,5
vrf_lane-b,bench_slot_wait_to_operand_cycles,20
vrf_lane-b,bench_write_to_reader_cycles,3
vrf_lane-b,cell_area_um2,7468.6
vrf_lane-b,core_area_um2,29986.7
vrf_lane-b,die_area_um2,31539.7
vrf_lane-b,hold_slack_ns,0.006397
vrf_lane-b,period_ns,1.176
vrf_lane-b,power_mw,94.8977
vrf_lane-b,setup_slack_ns,0.052945
vrf_lane-b,synth_cells,41918
vrf_lane-b,wire_length_um,582963
vrf_lane-base,bench_accesses_per_cycle,14
vrf_lane-base,bench_accesses_per_cycle_run,13.645
vrf_lane-base,bench_boundary_gap_cycles,0
vrf_lane-base,bench_cycles,1872
vrf_lane-base,bench_load_to_follower_cycles,5
vrf_lane-base,bench_request_to_operand_cycles,5
vrf_lane-base,bench_slot_wait_to_operand_cycles,20
vrf_lane-base,bench_write_to_reader_cycles,3
vrf_lane-base,cell_area_um2,7453.75
vrf_lane-base,core_area_um2,29986.7
vrf_lane-base,die_area_um2,31539.7
vrf_lane-base,excepted_endpoints,708
vrf_lane-base,exceptions,10
vrf_lane-base,hold_slack_ns,0.011358
vrf_lane-base,max_delays_ns,11.176
vrf_lane-base,period_ns,1.176
vrf_lane-base,power_mw,94.871
vrf_lane-base,setup_slack_ns,0.063883
vrf_lane-base,synth_cells,41493
vrf_lane-base,timed_endpoints,38630
vrf_lane-base,wire_length_um,577770
