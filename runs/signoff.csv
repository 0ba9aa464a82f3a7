name,figure,value
vrf_lane-base,bench_accesses_per_cycle,14
vrf_lane-base,bench_accesses_per_cycle_run,13.645
vrf_lane-base,bench_cycles,1872
vrf_lane-base,bench_load_to_follower_cycles,5
vrf_lane-base,bench_request_to_operand_cycles,5
vrf_lane-base,bench_write_to_reader_cycles,3
