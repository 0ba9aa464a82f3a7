name,figure,value
vrf_lane-base,bench_accesses_per_cycle,14
vrf_lane-base,bench_accesses_per_cycle_run,13.645
vrf_lane-base,bench_cycles,1872
vrf_lane-base,bench_load_to_follower_cycles,5
vrf_lane-base,bench_request_to_operand_cycles,5
vrf_lane-base,bench_write_to_reader_cycles,3
vrf_lane-base,cell_area_um2,7410.36
vrf_lane-base,core_area_um2,29085.9
vrf_lane-base,die_area_um2,30613.2
vrf_lane-base,excepted_endpoints,708
vrf_lane-base,exceptions,10
vrf_lane-base,hold_slack_ns,0.009307
vrf_lane-base,max_delays_ns,11.176
vrf_lane-base,period_ns,1.176
vrf_lane-base,power_mw,94.9877
vrf_lane-base,setup_slack_ns,0.037097
vrf_lane-base,synth_cells,40771
vrf_lane-base,timed_endpoints,38564
vrf_lane-base,wire_length_um,568838
