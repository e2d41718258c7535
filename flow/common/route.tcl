source flow/common/load.tcl
load_stage 5_1_grt.odb

# DETAILED ROUTE
if {![grt::have_routes]} {
  error "no global routes in 5_1_grt.odb"
}
# The tile's first routing went from 20,863 violations to 4 in ten iterations and to
# none after the thirteenth, the last ones taking minutes each. Routing stops after 20
# iterations, and what is left is reported and listed.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/5_2_maze.log \
  -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1
write_db $build/5_2_route.odb

# REPORTS
estimate_parasitics -placement
report_stage 5_2_route
