source flow/common/load.tcl
load_stage 5_route.odb

# HAND-OFF FILES
# The netlist leaves out taps and fillers, as do the views.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical [list TAPCELL_ASAP7_75t_$primary_vt FILLERxp5_ASAP7_75t_$primary_vt FILLER_ASAP7_75t_$primary_vt]
write_verilog -remove_cells $physical $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# REPORTS
report_stage 6_final
report_cells final $build/reports/cells.txt
report_design_area
