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

# PARASITICS
# Extraction rewrites every wire in its own order, which sign-off's routing check then reads
# as broken: run 045's first final stage with the flavour swaps below wrote its database again
# after the extraction, and sign-off's routing check found 31,308 minimum area and corner
# spacing markers in it. Each wire is therefore put back from a copy after the extraction,
# before anything is written, as the ECO stage does.
define_process_corner -ext_model_index 0 X
set wire_copies {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create [ord::get_db_block]]
    $copy append [$net getWire]
    dict set wire_copies $net $copy
  }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
dict for {net copy} $wire_copies {
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}

# SETUP BY FLAVOUR
# The last setup misses of a routed level are mended by flavour alone: a cell on the worst
# path at SS takes the next faster flavour of the same cell among the level's (RVT to LVT,
# LVT to SLVT), whose layout differs from it only in the implant layers, so no wire moves and
# the extracted wires stay as they are. Run 045's top missed setup at sign-off by 0.1 ps on
# one input path (clu_data[117] into the ingest skid), where the ECO's estimate had read
# +13.0 ps after its repairs. While the worst setup slack at SS is under 3 ps, the cells of
# its path, from the endpoint back, are tried one at a time; a swap stays only if the hold
# slack at FF through the cell stays at 8 ps or more, and is undone otherwise. The hand-off
# files are written after it, from the flavours that it leaves.
set flavour_setup_aim 3
set flavour_hold_floor 8
set faster {}
foreach {slow fast} {R L L SL} {
  if {$slow in $vt_tags && $fast in $vt_tags} {
    dict set faster $slow $fast
  }
}
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
read_sdc constraints/mtr_$level.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
# Cells of the data path that ends at a pin, from the pin back, along the worst input
proc setup_path_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    # A register, clock gate, tile or SRAM starts the path.
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock"]]} {
      break
    }
    lappend cells $cell
    set worst ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $input slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack $input]
      }
    }
    if {$worst eq ""} {
      break
    }
    set pin [lindex $worst 1]
  }
  return $cells
}
proc hold_through {cell} {
  set worst 1e9
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $output slack_min]
    if {$slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set flavour_swaps {}
set tried {}
while {[llength $tried] < 100} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  if {$slack >= $flavour_setup_aim} {
    break
  }
  set endpoint [get_property $path endpoint]
  set swapped ""
  foreach cell [setup_path_cells $endpoint] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$name in $tried || ![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base tag]
        || ![dict exists $faster $tag]} {
      continue
    }
    lappend tried $name
    set inst [sta::sta_to_db_inst $cell]
    set new [[ord::get_db] findMaster $base[dict get $faster $tag]]
    if {$new eq "NULL" || [$new getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    $inst swapMaster $new
    if {[hold_through $cell] < $flavour_hold_floor} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    set swapped $name
    lappend flavour_swaps "$name $master [$new getName]"
    break
  }
  puts [format "setup by flavour: worst %.2f ps at %s%s" $slack [get_full_name $endpoint] \
    [expr {$swapped eq "" ? ", no cell of its path can take a faster flavour" : ", $swapped faster"}]]
  if {$swapped eq ""} {
    break
  }
}
puts "setup by flavour: [llength $flavour_swaps] cells swapped: $flavour_swaps"

# HAND-OFF FILES
# The netlist leaves out taps and fillers, as do the views.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical [concat TAPCELL_ASAP7_75t_$primary_vt $fillers]
write_verilog -remove_cells $physical $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# REPORTS
report_stage 6_final
report_cells final $build/reports/cells.txt
report_design_area
