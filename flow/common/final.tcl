source flow/common/load.tcl
load_stage $::env(MTR_ROUTED)

# FILLER
# Filler cells only, of every flavour in the rows: decap cells placed after routing can
# break spacing to wires.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# HAND-OFF FILES
# The netlist leaves out taps and fillers, as do the views.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical [concat TAPCELL_ASAP7_75t_$primary_vt $fillers]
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
