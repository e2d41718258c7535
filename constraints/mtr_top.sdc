if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "mtr_top.sdc: unknown mode $mode"
}

# CLOCKS
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's SRAM views are typical only, so those macros get 10% each way on their delays,
# and their setup and hold checks both grow by 10%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode: scan multiplexers pass functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: every flop takes its scan input and every clock gate passes the clock
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Clock ports get the same driver as the data ports.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# In shift mode the tester takes half of the 10 ns period at every port.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set cluster_budget [dict get {func 650 shift 5000} $mode]
set visibility_budget [dict get {func 400 shift 5000} $mode]

# cluster stream
set_input_delay {*}$core_outside -max $cluster_budget [get_ports {clu_valid clu_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {clu_valid clu_data*}]
set_output_delay {*}$core_outside -max $cluster_budget [get_ports clu_ready]
set_output_delay {*}$core_outside -min 0 [get_ports clu_ready]

# visibility stream
set_input_delay {*}$core_outside -max $visibility_budget [get_ports vis_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vis_ready]
set_output_delay {*}$core_outside -max $visibility_budget [get_ports {vis_valid vis_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {vis_valid vis_data*}]

# configuration ring
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# The unit number is a static strap that only the ring port reads, so it is timed
# as a ring input.
set_input_delay {*}$ring_outside -max 5000 [get_ports unit_id*]
set_input_delay {*}$ring_outside -min 0 [get_ports unit_id*]

# scan, chains 0 to 3 on clk and chain 4 on ring_clk, half a period for the tester
set scan_budget [expr {$period / 2}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[4]}]

# RESETS
# Both reset pins are asynchronous and go only to the first stage of their two-flop
# synchronizers. Their delay counts from the mean clock arrival like any other port,
# and a bound of one core period keeps the pin's wire to the synchronizer short.
set core_reset_sync [get_pins u_ring_master/u_core_reset/u_pin_sync/sync_meta*/D]
set ring_reset_sync [get_pins u_ring_master/u_ring_reset/u_pin_sync/sync_meta*/D]
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# asynchronous core reset pin, bounded to its synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# asynchronous core reset pin, no hold relation to clk
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
# asynchronous ring reset pin, bounded to its synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
# asynchronous ring reset pin, no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# CLOCK CROSSINGS IN THE RING MASTER
# clk and ring_clk are asynchronous. Every path between them ends on a two-flop
# synchronizer or reads FIFO storage whose write pointer crosses through one, so it
# is bounded by one core period without clock latency, and has no hold relation.
# Each level and Gray pointer then reaches its synchronizer within a core cycle, so
# the bits of a pointer arrive within one cycle of either clock of each other.

# reset request and acknowledge levels of the core and ring resets
set core_to_ring_sync [get_pins {
  u_ring_master/u_port/u_core_sync/sync_meta*/D
  u_ring_master/u_ring_reset/u_ack_sync/sync_meta*/D
}]
set ring_to_core_sync [get_pins {
  u_ring_master/u_core_reset/u_ack_sync/sync_meta*/D
  u_ring_master/u_bridge/u_ring_sync/sync_meta*/D
}]

# Gray write pointers of the request (ring to core) and response (core to ring) FIFOs
lappend ring_to_core_sync {*}[get_pins u_ring_master/u_request_fifo/u_write_sync/sync_meta*/D]
lappend core_to_ring_sync {*}[get_pins u_ring_master/u_response_fifo/u_write_sync/sync_meta*/D]

# request and acknowledge levels and write pointers, core to ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_sync
# request and acknowledge levels and write pointers, core to ring, no hold relation
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_sync
# request and acknowledge levels and write pointers, ring to core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_sync
# request and acknowledge levels and write pointers, ring to core, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_sync

# FIFO storage. An entry is written on the edge that moves the write pointer past it,
# the reader sees that pointer two of its cycles later at the earliest, and the entry
# holds until it is read, so the word and the logic behind it settle within the bound.
set request_words [get_cells u_ring_master/u_request_fifo/g_entry*word*]
set response_words [get_cells u_ring_master/u_response_fifo/g_entry*word*]

# request FIFO storage (ring_clk) read by the core-side bridge
set_max_delay 1000 -ignore_clock_latency -from $request_words -to [get_clocks clk]
# request FIFO storage, no hold relation to clk
set_false_path -hold -from $request_words -to [get_clocks clk]
# response FIFO storage (clk) read by the ring port
set_max_delay 1000 -ignore_clock_latency -from $response_words -to [get_clocks ring_clk]
# response FIFO storage, no hold relation to ring_clk
set_false_path -hold -from $response_words -to [get_clocks ring_clk]
