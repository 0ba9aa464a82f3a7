`verilator_config
// A count of 64 arrives as 7'b1000000 and is held as 0, so bit 6 is unused.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vrf_sched_queue.sv" -match "*seq_cmd_count*"
// The package carries constants for the whole lane.
lint_off -rule UNUSEDPARAM -file "*rtl/vrf_pkg.sv"
// The base revision releases load followers by whole groups, so its rule
// reads only the group bits of an element count, and never the bypass.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vrf_sched_load_release.sv" -match "*count*"
