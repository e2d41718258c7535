source flow/common/load.tcl
load_stage 4_cts.odb

# GLOBAL ROUTE
# The platform's 25% capacity reduction on every routing layer of the top. The tile's
# first detailed route spent three of its three and a half hours on Metal2 end-of-line
# and spacing markers (5,748 of its 20,863 first-pass markers were M2 end-of-line
# keep-outs), so its global route keeps more of M2 and M3 free and moves wires up.
if {$level eq "top"} {
  set_global_routing_layer_adjustment M2-M7 0.25
} else {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M6 0.25
}
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
write_db $build/5_1_grt_initial.odb

# REPAIR ON GLOBAL ROUTES
# scan_en is freed of its case analysis, as at placement, so that its tree is repaired
# too. Routed slews read up to 15% above the global-route estimate (27 clock-gate test
# enables of the tile at 0.366 ns against 0.32 ns), hence the margins.
# In the tile a fanout limit of 24 splits the vertex store's read selects: one with 45
# loads on a BUFx6f reached 0.352 ns of slew at sign-off against 0.32 ns.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
if {$level eq "tile"} {
  set_max_fanout 24 [current_design]
}
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 100 -setup_margin 5
# At the top, hold repair on global-route parasitics ran for over an hour at 689
# endpoints without finishing, so the top keeps the hold repair of its clock tree stage.
if {$level eq "tile"} {
  repair_hold 5
}

# SLEW ON THE NEW ROUTES
# The first repair sizes its fanout buffers before their nets have routes. In run 014
# one BUFx2 with 24 vertex-store select loads read 289 ps of slew on its route here,
# over the 256 ps that the margin allows, and 340 ps at sign-off, so the repair runs
# again on the routes.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# SETUP AFTER THE SLEW REPAIR
# The slew repair buffers for slew and fanout alone. On run 035's tile it left a BUFx2
# driving 24 of the reciprocal's loads at 181 ps of slew, and setup went from +5.1 ps to
# -68.2 ps at the stage's end. One more setup pass took it back to +5.7 ps.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 100 -setup_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_final.rpt
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage 5_1_grt
report_cells grt $build/reports/cells.txt
write_db $build/5_1_grt.odb
