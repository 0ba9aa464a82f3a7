name,figure,value
vrf_lane-a,bench_accesses_per_cycle,14
vrf_lane-a,bench_accesses_per_cycle_run,13.645
vrf_lane-a,bench_boundary_gap_cycles,0
vrf_lane-a,bench_cycles,1872
vrf_lane-a,bench_load_to_follower_cycles,3
vrf_lane-a,bench_request_to_operand_cycles,5
vrf_lane-a,bench_slot_wait_to_operand_cycles,20
vrf_lane-a,bench_write_to_reader_cycles,3
vrf_lane-a,cell_area_um2,7605.28
vrf_lane-a,core_area_um2,29986.7
vrf_lane-a,die_area_um2,31539.7
vrf_lane-a,excepted_endpoints,708
vrf_lane-a,exceptions,10
vrf_lane-a,hold_slack_ns,0.014527
vrf_lane-a,max_delays_ns,11.176
vrf_lane-a,period_ns,1.176
vrf_lane-a,power_mw,95.1515
vrf_lane-a,setup_slack_ns,0.079575
vrf_lane-a,synth_cells,41470
vrf_lane-a,timed_endpoints,38984
vrf_lane-a,wire_length_um,583294
vrf_lane-b,bench_accesses_per_cycle,14
vrf_lane-b,bench_accesses_per_cycle_run,13.645
vrf_lane-b,bench_boundary_gap_cycles,0
vrf_lane-b,bench_cycles,1872
vrf_lane-b,bench_load_group_to_follower_cycles,5
vrf_lane-b,bench_load_to_follower_cycles,3
vrf_lane-b,bench_request_to_operand_cycles,5
vrf_lane-b,bench_slot_wait_to_operand_cycles,20
vrf_lane-b,bench_write_to_reader_cycles,3
vrf_lane-b,cell_area_um2,7609.77
vrf_lane-b,core_area_um2,29986.7
vrf_lane-b,die_area_um2,31539.7
vrf_lane-b,excepted_endpoints,712
vrf_lane-b,exceptions,10
vrf_lane-b,hold_slack_ns,0.014527
vrf_lane-b,max_delays_ns,11.176
vrf_lane-b,period_ns,1.176
vrf_lane-b,power_mw,95.1575
vrf_lane-b,setup_slack_ns,0.078665
vrf_lane-b,synth_cells,41561
vrf_lane-b,timed_endpoints,38992
vrf_lane-b,wire_length_um,584394
vrf_lane-base,bench_accesses_per_cycle,14
vrf_lane-base,bench_accesses_per_cycle_run,13.645
vrf_lane-base,bench_boundary_gap_cycles,0
vrf_lane-base,bench_cycles,1872
vrf_lane-base,bench_load_to_follower_cycles,5
vrf_lane-base,bench_request_to_operand_cycles,5
vrf_lane-base,bench_slot_wait_to_operand_cycles,20
vrf_lane-base,bench_write_to_reader_cycles,3
vrf_lane-base,cell_area_um2,7592.71
vrf_lane-base,core_area_um2,29986.7
vrf_lane-base,die_area_um2,31539.7
vrf_lane-base,excepted_endpoints,708
vrf_lane-base,exceptions,10
vrf_lane-base,hold_slack_ns,0.014535
vrf_lane-base,max_delays_ns,11.176
vrf_lane-base,period_ns,1.176
vrf_lane-base,power_mw,95.1091
vrf_lane-base,setup_slack_ns,0.081132
vrf_lane-base,synth_cells,41623
vrf_lane-base,timed_endpoints,38968
vrf_lane-base,wire_length_um,582161
vrf_lane-c,bench_accesses_per_cycle,14
vrf_lane-c,bench_accesses_per_cycle_run,13.645
vrf_lane-c,bench_boundary_gap_cycles,0
vrf_lane-c,bench_cycles,1872
vrf_lane-c,bench_handover_to_follower_cycles,3
vrf_lane-c,bench_load_group_to_follower_cycles,5
vrf_lane-c,bench_load_rule_to_follower_cycles,4
vrf_lane-c,bench_load_to_follower_cycles,3
vrf_lane-c,bench_request_to_operand_cycles,5
vrf_lane-c,bench_slot_wait_to_operand_cycles,20
vrf_lane-c,bench_write_to_reader_cycles,3
vrf_lane-c,cell_area_um2,7609.77
vrf_lane-c,core_area_um2,29986.7
vrf_lane-c,die_area_um2,31539.7
vrf_lane-c,excepted_endpoints,712
vrf_lane-c,exceptions,10
vrf_lane-c,hold_slack_ns,0.014527
vrf_lane-c,max_delays_ns,11.176
vrf_lane-c,period_ns,1.176
vrf_lane-c,power_mw,95.1582
vrf_lane-c,setup_slack_ns,0.017387
vrf_lane-c,synth_cells,41674
vrf_lane-c,timed_endpoints,38994
vrf_lane-c,wire_length_um,584776
