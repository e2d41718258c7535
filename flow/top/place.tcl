set build $::env(MTR_BUILD)
source flow/common/platform.tcl
source flow/top/top.tcl
read_top_libs
read_db $build/2_floorplan.odb
read_sdc constraints/mtr_top.sdc
top_parasitics
set_dont_use $dont_use_cells
file mkdir $build/reports

# CLOCK GATES
# The clock tree gives each clock gate its clock well before the registers, since the
# gated tree below it takes time, and the ports are timed against the registers' mean
# arrival. In run 014 the readout's head gate took its clock at 325 ps against the
# ports' 623 ps at SS, and its enable from vis_ready missed setup by 45.7 ps at global
# route: placement, with ideal clocks, had put the enable's OR gate 90 um from the gate.
# Placement therefore times every gate's clock pin 300 ps early and every register's
# on time (a latency on a gate's pin would pass to its registers).
set gate_clock_pins [get_pins -quiet -hierarchical */u_icg/CLK]
if {![llength $gate_clock_pins]} {
  error "no clock gate clock pins (*/u_icg/CLK)"
}
set_clock_latency 0 [all_registers -clock_pins]
set_clock_latency -300 $gate_clock_pins

# TIES AND PORT BUFFERS
# As in the tile: synthesis buffers go, and every switching port gets its own buffer.
# The banks' write masks and the top bits of their write data are tied, one tie
# cell a pin, which lands in the bank's mux gap. scan_en is held by case analysis,
# which buffer_ports skips.
foreach tie [list TIELOx1_ASAP7_75t_$primary_vt/L TIEHIx1_ASAP7_75t_$primary_vt/H] {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}
remove_buffers
buffer_ports -inputs -outputs
set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [get_nets [$scan_en_net getName]] -buffer_cell BUFx4_ASAP7_75t_$primary_vt \
  -buffer_name scan_en_buffer

# GLOBAL PLACEMENT
# A coarse bin grid of 128 by 128. With the default grid, of bins under a micron, the
# density gradient swung across the gaps between the banks, a few bins wide, and the
# placer stopped at 20 to 30% overflow (GPL-0305). With the coarse grid it may still
# fall back to its best snapshot after the last timing round, near 20% overflow,
# which the legalizer finishes within about ten microns.
global_placement -timing_driven -density 0.60 -bin_grid_count 128
write_db $build/3_1_global_place.odb

# SCAN STITCH
source flow/top/scan_stitch.tcl
write_db $build/3_2_scan_stitch.odb

# REPAIR AND LEGALIZATION
# scan_en reaches every flop of the top across the die. Case analysis hides it from
# repair_design, so it is lifted while the design is repaired, which gives scan_en
# its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
# Ideal clocks at this stage, clock gates 300 ps early, with the SDC's derates and
# uncertainty at SS, in the functional mode.
estimate_parasitics -placement
report_worst_slack -max > $build/reports/3_place_timing.rpt
report_tns >> $build/reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end >> $build/reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $build/reports/3_place_timing.rpt
report_design_area >> $build/reports/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $build/reports/3_place_timing.rpt
report_worst_slack -max
report_tns
report_design_area
report_cells placement $build/reports/cells.txt

# PICTURE
save_image -resolution 0.25 -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} $build/place.png

write_db $build/3_place.odb
