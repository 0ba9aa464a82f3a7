# ----------------------------------------------------------------------------
# vrf_lane.sdc
# Clocks, ports and crossings shared by every mode
# ----------------------------------------------------------------------------

# The mode file sets core_period, ring_period and the port delays in ps.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so it takes twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

# north, operand reads and write-backs
set north_in  [get_ports {op_*_ready wb_*_valid wb_*_data*}]
set north_out [get_ports {op_*_valid op_*_data* wb_*_ready}]
set_input_delay  {*}$core_edge -max $north_delay $north_in
set_input_delay  {*}$core_edge -min 0            $north_in
set_output_delay {*}$core_edge -max $north_delay $north_out
set_output_delay {*}$core_edge -min 0            $north_out

# east, load write and store-data read
set east_in  [get_ports {ld_valid ld_data* st_ready}]
set east_out [get_ports {ld_ready st_valid st_data*}]
set_input_delay  {*}$core_edge -max $east_delay $east_in
set_input_delay  {*}$core_edge -min 0           $east_in
set_output_delay {*}$core_edge -max $east_delay $east_out
set_output_delay {*}$core_edge -min 0           $east_out

# west, sequencer commands
set west_in  [get_ports {seq_cmd_valid seq_cmd_pipe* seq_cmd_src_* seq_cmd_read_en* seq_cmd_dst* seq_cmd_write_en seq_cmd_count*}]
set west_out [get_ports {seq_cmd_ready seq_busy*}]
set_input_delay  {*}$core_edge -max $west_delay $west_in
set_input_delay  {*}$core_edge -min 0           $west_in
set_output_delay {*}$core_edge -max $west_delay $west_out
set_output_delay {*}$core_edge -min 0           $west_out

# south, core reset, scan enable and core scan chains
# The last scan chain holds the ring flops and is timed with the ring below.
set ring_chain    [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set south_in  [get_ports [concat core_rst_n scan_en $core_scan_in]]
set south_out [get_ports $core_scan_out]
set_input_delay  {*}$core_edge -max $south_delay $south_in
set_input_delay  {*}$core_edge -min 0            $south_in
set_output_delay {*}$core_edge -max $south_delay $south_out
set_output_delay {*}$core_edge -min 0            $south_out

# ----------------------------------------------------------------------------
# ring_clk interface
# ----------------------------------------------------------------------------

set ring_edge [at_mean_arrival ring_clk]

set ring_in  [get_ports [list ring_rst_n ring_node_id* ring_in_* "scan_in\[$ring_chain\]"]]
set ring_out [get_ports [list ring_out_* "scan_out\[$ring_chain\]"]]
set_input_delay  {*}$ring_edge -max $ring_delay $ring_in
set_input_delay  {*}$ring_edge -min 0           $ring_in
set_output_delay {*}$ring_edge -max $ring_delay $ring_out
set_output_delay {*}$ring_edge -min 0           $ring_out

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Ring requests reach the core as a four-phase handshake through two-flop
# synchronizers, and the request word holds while the core samples it. Bound
# the word and the first stages to one core period and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Acknowledges, responses and the synchronized core reset return the same way,
# with the response word held until the ring side has sampled it.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset asserts asynchronously into its own reset synchronizer, which
# releases it on the domain clock. Bound the assertion to one period of that
# domain and drop removal, which the synchronizer takes care of.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]

# The ring reset behaves the same way in the ring domain.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]
