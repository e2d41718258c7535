source flow/check/target_layout.tcl

set kind $::env(BAD_KIND)
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

switch $kind {
  pins {
    # Tile 1 two M4 tracks north, off tile 0's and tile 2's chain and ring pins
    set tile [$block findInst u_tile1]
    set pitch [[[$db getTech] findLayer M4] getPitch]
    set box [$tile getBBox]
    set status [$tile getPlacementStatus]
    $tile setPlacementStatus PLACED
    $tile setLocation [$box xMin] [expr {[$box yMin] + 2 * $pitch}]
    $tile setPlacementStatus $status
    puts "moved u_tile1 north by [um [expr {2 * $pitch}]] um"
  }
  channels {
    # One standard cell into the middle of the channel from tile 0 to tile 1
    set problem [find_channels $block]
    if {$problem ne ""} {
      error $problem
    }
    lassign [lsearch -inline -index 0 $channels "u_tile0 to u_tile1"] name x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![is_tap [$inst getMaster]] && ![is_fill [$inst getMaster]]} {
        break
      }
    }
    $inst setLocation [expr {($x0 + $x1 - [[$inst getMaster] getWidth]) / 2}] [expr {($y0 + $y1) / 2}]
    puts "moved [plain [$inst getName]] into the channel $name"
  }
  slvt {
    # Cells swapped to their SLVT twins until two fifths of them are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_tap $master] || [is_fill $master]} {
        continue
      }
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      } else {
        lappend cells $inst
      }
    }
    set total [expr {[llength $cells] + $slvt}]
    set goal [expr {int(0.4 * $total)}]
    foreach inst $cells {
      if {$slvt >= $goal} {
        break
      }
      regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr slvt
      }
    }
    puts "SLVT cells now $slvt of $total"
  }
  utilization {
    # Unconnected buffers at the core's corner until the cells and taps fill 72% of it
    set master [$db findMaster BUFx16f_ASAP7_75t_L]
    set core [$block getCoreArea]
    set area 0.0
    foreach inst [$block getInsts] {
      if {![is_fill [$inst getMaster]]} {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      }
    }
    set goal [expr {0.72 * [$core dx] * double([$core dy])}]
    set added 0
    while {$area < $goal} {
      set inst [odb::dbInst_create $block $master extra_buffer_$added]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr added
    }
    puts "added $added [$master getName]"
  }
  default {
    error "no bad input of kind $kind"
  }
}

write_db $::env(BAD_DB)
