# CHANNEL ROUTING
# A chain or ring wire crosses the channel between two tiles straight, on its pin's
# track: M1 and M3 are closed there, and M5 but for the clock's entry. A bank-port wire
# crosses the channel between its tile row and the band straight too: M2, M4 and M6
# are closed there, and the band's east-west wires run in the rows beside the banks
# (floorplan.tcl). The obstructions come after the grid, which would otherwise leave
# its straps out of them.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set core [$block getCoreArea]
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
# The clock's opening is its own M5 track: run 031's chain wire from tile 5 to tile 6
# (chain_out_data[203]) jogged 0.155 um on M5 inside a 4 um opening.
set m5 [$tech findLayer M5]
set clock_keep_out [expr {[$m5 getPitch] + [$m5 getWidth] / 2}]

foreach channel [$block getBlockages] {
  set box [$channel getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x1 - $x0 > $y1 - $y0} {
    foreach layer {M2 M4 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    continue
  }
  foreach layer {M1 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  if {$clock_x > $x0 && $clock_x < $x1 && $y0 < [$core yMin] + 1000} {
    odb::dbObstruction_create $block [$tech findLayer M5] $x0 $y0 [expr {$clock_x - $clock_keep_out}] $y1
    odb::dbObstruction_create $block [$tech findLayer M5] [expr {$clock_x + $clock_keep_out}] $y0 $x1 $y1
  } else {
    odb::dbObstruction_create $block [$tech findLayer M5] $x0 $y0 $x1 $y1
  }
}
