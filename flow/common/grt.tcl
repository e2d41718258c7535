source flow/common/load.tcl
load_stage 4_cts.odb

# GLOBAL ROUTE
# The platform's 25% capacity reduction on every routing layer.
set layers [expr {$level eq "top" ? "M2-M7" : "M2-M6"}]
set_global_routing_layer_adjustment $layers 0.25
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
write_db $build/5_1_grt_initial.odb

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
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
