source flow/common/load.tcl
read_db $build/3_place.odb
set ::SIGNOFF_MODE func
read_sdc constraints/mtr_tile.sdc
tile_parasitics
set_dont_use $dont_use_cells

# CLOCK TREE
# One buffer tree from the clk port to the flops and clock gates. Clock nets are
# estimated on M5 (set by tile_parasitics), where the tree is routed. Without sink
# clustering the flops' arrivals at SS spread over 50 ps rather than 71. The buffers
# are SLVT: with LVT the flops sat 279 to 329 ps behind the clk pin, which leaves the
# top too little of the 595 ps insertion delay that the whole hierarchy is allowed.
set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_SL
}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -repair_clock_nets

# The double-spacing rule stays on the tree from the clk port. The short trees behind
# clock gates lose it: in the vertex store those nets were where the last routing
# markers stood.
set ndr_kept 0
set ndr_dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[regexp {^clknet_\d+_(\d+__leaf_)?clk$} [$net getName]]} {
    incr ndr_kept
  } else {
    $net setNonDefaultRule NULL
    incr ndr_dropped
  }
}
puts "clock nets with double spacing: $ndr_kept kept, $ndr_dropped behind clock gates cleared"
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
