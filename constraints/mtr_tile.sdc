if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "mtr_tile.sdc: unknown mode $mode"
}

# CLOCK
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode: scan multiplexers pass functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: every flop takes its scan input and every clock gate passes the clock
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# A chain or ring hop is split between its two tiles so that their budgets add up to
# the period. The sender's output delay of 760 ps leaves it 240 ps from its clock to
# the east pin, and the receiver's input delay of 240 ps assumes the same. Each side
# also takes the 30 ps of uncertainty off its share, which covers the 10 um channel
# and the 15 ps between neighbours' clocks in flat timing.
# The minimum input delay of -20 ps lets the neighbour's data arrive 20 ps before our
# clock edge, which covers the 15 ps between neighbours' clocks without credit for
# the neighbour's clock to output. The tile pads its own inputs for it, because no
# cell may stand in a channel.
# Bank ports, cycle by cycle as in the specification, section Resolver. Address,
# enables and write data cross the channel and band to the top's mux and come back
# over the bank to its pin with 55 ps of derated setup: 600 ps for the top. Read data
# follows the 218 ps access (240 ps derated), the wire over the bank and the
# channel: 700 ps.
# bank_done, bank_grant and rst_n are registered at the top and cross the band:
# 300 ps. tile_id is tied at the top and gets the same budget.
# Scan ports have half of the 10 ns shift period for the tester in shift mode, and
# the control budget in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_inputs [get_ports {chain_in_* ring_in_*}]
set east_outputs [get_ports {chain_out_* ring_out_*}]
set bank_outputs [get_ports {bank_raddr* bank_ren* bank_waddr* bank_wen* bank_wdata*}]
set control_inputs [get_ports {bank_grant rst_n tile_id*}]
set scan_budget [dict get {func 300 shift 5000} $mode]

# chain and ring
set_input_delay {*}$outside -max 240 $west_inputs
set_input_delay {*}$outside -min -20 $west_inputs
set_output_delay {*}$outside -max 760 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# banks
set_output_delay {*}$outside -max 600 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
set_input_delay {*}$outside -max 700 [get_ports bank_rdata*]
set_input_delay {*}$outside -min 0 [get_ports bank_rdata*]

# control
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 300 [get_ports bank_done]
set_output_delay {*}$outside -min 0 [get_ports bank_done]

# scan
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
