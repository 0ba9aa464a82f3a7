`verilator_config
// Scan chains are stitched after synthesis, which connects scan_in.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vrf_lane.sv" -match "*scan_in*"
