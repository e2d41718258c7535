source flow/common/load.tcl
read_db $build/3_place.odb
set ::SIGNOFF_MODE func
read_sdc constraints/mtr_tile.sdc
tile_parasitics
set_dont_use $dont_use_cells

# CLOCK TREE
# One LVT buffer tree from the clk port to the 7,373 flops and 83 clock gates. Clock
# nets are estimated on M5 (set by tile_parasitics), where the tree is routed.
# Without sink clustering the flops' arrivals at SS spread over 50 ps rather than 71.
set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_$primary_vt
}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_vt -buf_list $clock_buffers \
  -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the port budgets count from the
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/mtr_tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency >> $build/reports/4_cts_skew.rpt
write_db $build/4_1_cts_tree.odb
if {[info exists ::env(MTR_TREE_ONLY)]} {
  exit
}

# TIMING REPAIR
# The 8 ps hold margin covers part of the 4 to 6 ps by which hold inside a block
# reads worse in flat timing, and the change from placement estimates to extracted
# wires. A wider margin doubled the hold buffers.
repair_timing -setup -repair_tns 100 -max_passes 200 -setup_margin 10
repair_hold 8
repair_timing -setup -repair_tns 100 -max_passes 100 -setup_margin 10
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew
report_cells cts $build/reports/cells.txt

write_db $build/4_cts.odb
