set build $::env(MTR_BUILD)
source flow/common/platform.tcl
read_db $build/2_floorplan.odb
set db [ord::get_db]
read_sdc constraints/mtr_tile.sdc
tile_parasitics
set_dont_use $dont_use_cells
file mkdir $build/reports

# TIES AND PORT BUFFERS
# Synthesis buffers go, so that timing-driven placement sees the logic alone. Every
# switching port gets its own buffer inside the tile, since no cell stands in a
# channel. scan_en is held by case analysis, which buffer_ports skips.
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
# At a target density of 0.70 the vertex store's 32 entries packed into a hot spot, where
# the last routing markers took two hours to clear. A lower target with routability
# inflation spreads them; the die stays at its 58% utilization.
global_placement -timing_driven -routability_driven -density 0.65
write_db $build/3_1_global_place.odb

# SCAN STITCH
source flow/tile/scan_stitch.tcl
write_db $build/3_2_scan_stitch.odb

# REPAIR AND LEGALIZATION
# Case analysis hides scan_en from repair_design, which would leave one buffer driving
# every scan flop and clock gate. It is lifted while the design is repaired, so that
# scan_en gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# SLVT SHARE
# Synthesis maps more than the specification's 25% of the cells to SLVT. SLVT cells
# with 150 ps of slack or more go back to LVT, the largest slack first, until a fifth
# of the cells are SLVT; repair_timing then mends what that breaks.
set candidates {}
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {![regexp {^(.*)_SL$} [$master getName] -> base]} {
    continue
  }
  incr slvt
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
  if {$slack >= 150} {
    lappend candidates [list [expr {min($slack, 1e6)}] $inst [$db findMaster ${base}_L]]
  }
}
set excess [expr {$slvt - int(0.20 * $cells)}]
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$swapped >= $excess} {
    break
  }
  lassign $candidate slack inst master
  $inst swapMaster $master
  incr swapped
}
puts "SLVT cells back to LVT: $swapped"

# A 20 ps margin costs no area here and leaves room for the tree and the routing.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200 -setup_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
# Ideal clocks at this stage, with the SDC's derates and uncertainty at SS.
estimate_parasitics -placement
report_worst_slack -max > $build/reports/3_place_timing.rpt
report_tns >> $build/reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $build/reports/3_place_timing.rpt
report_worst_slack -max
report_tns
report_design_area
report_cells placement $build/reports/cells.txt

write_db $build/3_place.odb

# CELL OUTLINES FOR THE PICTURE
set block [ord::get_db_block]
set dump [open $build/3_place_cells.txt w]
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set path [lrange [split [$inst getName] /] 0 end-1]
  set box [$inst getBBox]
  puts $dump "[expr {[llength $path] ? [join $path /] : "tile"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $dump
