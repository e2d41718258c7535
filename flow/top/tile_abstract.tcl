set build $::env(MTR_BUILD)
set views $::env(TILE_VIEWS)
source flow/common/platform.tcl
read_db $::env(TILE_DB)
file mkdir $views

# CONSTRAINTS
# The views come from the tile's own constraints without set_driving_cell, because
# write_timing_model adds the clock port's driver to every arc.
set source [open constraints/mtr_tile.sdc]
set lines [split [read $source] "\n"]
close $source
set sdc [open $views/mtr_tile_views.sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} {
    puts $sdc $line
  }
}
close $sdc
set ::SIGNOFF_MODE func
read_sdc $views/mtr_tile_views.sdc

# VIEWS
# Slow corner only, one corner a session. The clocks are ideal before the tile's
# tree is built.
source $platform_dir/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mtr_tile_slow $views/mtr_tile_slow.lib
write_abstract_lef -bloat_occupied_layers $views/mtr_tile.lef
