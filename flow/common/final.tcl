source flow/common/load.tcl
load_stage $::env(MTR_ROUTED)

# TILE ABSTRACT
# The top takes the tile's LEF as it is now. A tile laid out again after the top was routed
# may change its abstract; where only its obstructions or its power pins' shapes differ, the
# routed top keeps its wires and each tile instance swaps to the new abstract. A different
# outline or signal pin stops the stage, since the top must then be placed and routed again.
proc tile_shapes {boxes} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

if {$level eq "top"} {
  set db [ord::get_db]
  set routed_tile [$db findMaster mtr_tile]
  set tile_lib [odb::read_lef $db $::env(TILE_LEF)]
  set tile [$tile_lib findMaster mtr_tile]
  if {[$tile getWidth] != [$routed_tile getWidth] || [$tile getHeight] != [$routed_tile getHeight]
      || [$tile getMTermCount] != [$routed_tile getMTermCount]} {
    error "tile abstract: the outline or the pin count differs from the routed top's"
  }
  set changes {}
  if {[tile_shapes [$tile getObstructions]] ne [tile_shapes [$routed_tile getObstructions]]} {
    lappend changes obstructions
  }
  foreach mterm [$tile getMTerms] {
    set routed_mterm [$routed_tile findMTerm [$mterm getName]]
    if {$routed_mterm eq "NULL"} {
      error "tile abstract: pin [$mterm getName] is not in the routed top's tile"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] { lappend shapes [tile_shapes [$mpin getGeometry]] }
    set routed_shapes {}
    foreach mpin [$routed_mterm getMPins] { lappend routed_shapes [tile_shapes [$mpin getGeometry]] }
    if {$shapes eq $routed_shapes} continue
    if {[$mterm getSigType] ni {POWER GROUND}} {
      error "tile abstract: signal pin [$mterm getName] differs from the routed top's"
    }
    lappend changes [$mterm getName]
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $routed_tile} continue
    if {![$inst swapMaster $tile]} { error "tile abstract: [$inst getName] kept its abstract" }
    incr swapped
  }
  odb::dbMaster_destroy $routed_tile
  if {[llength $changes] == 0} {
    puts "tile abstract: as routed; $swapped instances take the LEF's copy"
  } else {
    puts "tile abstract: [join $changes {, }] differ from the routed top's; $swapped instances take the new abstract"
  }
}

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
