set build $::env(MTR_BUILD)
set level $::env(MTR_LEVEL)
source flow/common/platform.tcl
if {$level eq "top"} {
  source flow/top/top.tcl
  read_top_libs
}

# Loads a database of this level after its clock tree, in the functional mode, with
# propagated clocks and the level's parasitics.
proc load_stage {database} {
  read_db $::build/$database
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc constraints/mtr_$::level.sdc
  set_propagated_clock [all_clocks]
  ${::level}_parasitics
  set_dont_use $::dont_use_cells
  file mkdir $::build/reports
}

# Worst slacks at each corner, then the worst paths
proc report_stage {stage} {
  set report $::build/reports/${stage}_timing.rpt
  close [open $report w]
  foreach corner $::corners {
    foreach delay {max min} {
      puts "$stage $corner $delay"
      report_checks -path_delay $delay -scenes $corner -format slack_only
      report_checks -path_delay $delay -scenes $corner -format slack_only >> $report
    }
  }
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end >> $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Hold repair with scan_en free, so that the shift paths between neighbouring scan
# flops are repaired too. The kit's hold buffers (HB*xp67) are allowed here only:
# one gives the delay of several BUFx2.
proc repair_hold {margin} {
  set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_$::primary_vt]
  unset_dont_use $hold_cells
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 30
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $hold_cells
}
