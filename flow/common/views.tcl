source flow/common/load.tcl
set corner [lindex $corners 0]
read_db $build/6_final.odb
read_spef $build/6_final.spef

# CONSTRAINTS
# The views come from the level's constraints without set_driving_cell, because
# write_timing_model adds the clock port's driver to every arc.
set source [open constraints/mtr_$level.sdc]
set lines [split [read $source] "\n"]
close $source
set sdc [open $build/mtr_${level}_views.sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} {
    puts $sdc $line
  }
}
close $sdc
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $build/mtr_${level}_views.sdc
set_propagated_clock [all_clocks]

# VIEWS
# One corner a session: with several loaded, the fast view takes the slow corner's
# clock to output.
write_timing_model -library_name mtr_${level}_$corner $build/mtr_${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/mtr_$level.lef
}
